#!/usr/bin/env bash
set -u
if [ $# -ne 4 ]; then
  echo "usage: run_check.sh NAME SECONDS LOG COMMAND"
  exit 2
fi
name=$1
seconds=$2
log=$3
command=$4
mkdir -p "$(dirname "$log")"
start=$SECONDS

timeout "$seconds" bash -c "$command" > "$log" 2>&1
code=$?
verdict=$(grep -E "^(PASS|FAIL) $name: " "$log" | tail -n 1)

# Only exit 0 with a PASS line passes, so a crash, a time-out or a missing verdict fails.
if [ $code -eq 124 ]; then
  verdict="FAIL $name: timed out after $seconds s"
elif [ $code -ne 0 ] && [[ $verdict != FAIL* ]]; then
  verdict="FAIL $name: exit code $code, $(grep -v '^\s*$' "$log" | tail -n 1)"
elif [ -z "$verdict" ]; then
  verdict="FAIL $name: no verdict in $log"
fi

echo "$verdict" | tee "${log%.log}.txt"
echo "$name: $((SECONDS - start)) s, log $log"
[[ $verdict == PASS* ]]
