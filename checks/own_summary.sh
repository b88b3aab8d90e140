#!/usr/bin/env bash
set -u
# A configuration other than the base reads only the pending rows of its own name, such as
# kokanee_txc_bc1_rgb.rc_correlation; the base reads the rows of the check's bare name. Sign-off
# takes a key NAME:CHECK for one of its own checks, so the two parts are joined by a dot.
config=""
if [ "${1:-}" = "--config" ]; then
  config=$2
  shift 2
fi
if [ $# -lt 3 ]; then
  echo "usage: own_summary.sh [--config NAME] DIR PENDING NAME..."
  exit 2
fi
dir=$1
pending=$2
shift 2
unlisted=0
for name in "$@"; do
  line=$(cat "$dir/$name.txt" 2>/dev/null)
  if [ -z "$line" ]; then
    line="FAIL $name: did not run, an input could not be made (see the make output)"
  fi
  # A miss with a row of its name in the pending list is still shown, but does not fail the summary.
  if [[ $line == FAIL* ]]; then
    if [ -f "$pending" ] && awk -v key="${config:+$config.}$name" '$1 == key { found = 1 } END { exit !found }' "$pending"; then
      line="$line (pending)"
    else
      unlisted=$((unlisted + 1))
    fi
  fi
  echo "$line"
done
[ $unlisted -eq 0 ]
