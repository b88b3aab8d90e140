#!/usr/bin/env bash
set -u
if [ $# -lt 3 ]; then
  echo "usage: verdict.sh DIR NAME PART..."
  exit 2
fi
dir=$1
name=$2
shift 2
status=PASS
figures=""
for part in "$@"; do
  line=$(cat "$dir/$name/$part.txt" 2>/dev/null)
  if [ -z "$line" ]; then
    line="FAIL $name: did not run"
  fi
  if [[ $line != PASS* ]]; then
    status=FAIL
  fi
  figures="$figures${figures:+; }$part: ${line#* $name: }"
done
echo "$status $name: $figures" | tee "$dir/$name.txt"
[ $status = PASS ]
