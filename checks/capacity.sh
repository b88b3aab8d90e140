#!/usr/bin/env bash
set -u
period=0.937
if [ "${1:-}" = "--period" ]; then
  period=${2:-}
  shift 2
fi
if [ $# -ne 3 ]; then
  echo "FAIL capacity: usage: capacity.sh [--period NS] BENCH SETS OUT"
  exit 2
fi
if ! [[ $period =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
  echo "FAIL capacity: the period $period is not a number of ns"
  exit 2
fi
bench=$1
sets=$2
out=$3
if ! [[ $sets =~ ^[0-9]+$ ]]; then
  echo "FAIL capacity: the set count $sets is not a number"
  exit 2
fi
if [ ! -x "$bench" ]; then
  echo "FAIL capacity: no bench at $bench"
  exit 1
fi
mkdir -p "$out" || { echo "FAIL capacity: cannot write to $out"; exit 1; }
log=$out/capacity.log
settings="+sets=$sets, $period ns"

# RUN
# The simulator exits 0 even when the bench fails, and prints its own report after the bench's last line.
timeout 300 "$bench" +test=capacity +sets="$sets" +period_ns="$period" > "$log" 2>&1
code=$?
last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
error=$(grep -m 1 -E '^ERROR|%Error' "$log")
if [ $code -ne 0 ] || [ -z "$last" ]; then
  echo "FAIL capacity: exit code $code, ${last:-no verdict}${error:+, $error} ($settings)"
  exit 1
fi

# FIGURE
# The bench names the set count it ran at, so a bench that ignored +sets cannot pass.
working=$(grep -m 1 '^NOTE capacity working set' "$log")
misses=$(awk '$1 == "FIGURE" && $2 == "capacity_second_visit_misses" { print $3 }' "$log")
if [[ $working != *"in each bank of $sets sets"* ]]; then
  echo "FAIL capacity: the bench did not report its working set at $sets sets, ${last}${error:+, $error} ($settings)"
  exit 1
fi
if ! [[ $misses =~ ^[0-9]+$ ]]; then
  echo "FAIL capacity: no second-visit miss count read, ${last}${error:+, $error} ($settings)"
  exit 1
fi

if [ "$last" != "BENCH PASS" ] || [ -n "$error" ] || [ "$misses" -ne 0 ]; then
  echo "FAIL capacity: $misses misses in the second visit of 1536 blocks, ${last}${error:+, $error} ($settings)"
  exit 1
fi
echo "PASS capacity: $misses misses in the second visit of 1536 blocks ($settings)"
