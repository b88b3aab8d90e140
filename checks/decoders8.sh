#!/usr/bin/env bash
set -u
period=0.937
plusargs=()
while [ "${1:-}" = "--period" ] || [ "${1:-}" = "--plusarg" ]; do
  case $1 in
    --period) period=$2 ;;
    --plusarg) plusargs+=("$2") ;;
  esac
  shift 2
done
if [ $# -lt 3 ]; then
  echo "usage: decoders8.sh [--period NS] [--plusarg +NAME=VALUE]... BENCH DECODERS OUT [TEST...]"
  exit 2
fi
if ! [[ $period =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
  echo "FAIL decoders8: the period $period is not a number of ns"
  exit 2
fi
bench=$1
decoders=$2
out=$3
shift 3
tests=${*:-latency workload}
mkdir -p "$out"
failed=0

# RUNS
# The simulator exits 0 even when the bench fails, and prints its own report after the bench's last line.
for test in $tests; do
  log=$out/$test.log
  timeout 120 "$bench" +test=$test +decoders=$decoders +period_ns="$period" "${plusargs[@]}" > "$log" 2>&1
  code=$?
  last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
  if [ $code -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q -E '^ERROR|%Error' "$log"; then
    echo "$test with $decoders decoders: exit code $code, ${last:-no verdict}, $(grep -m 1 -E '^ERROR|%Error' "$log")"
    failed=1
  fi
done

# FIGURES
rate=$(awk '$1 == "FIGURE" && $2 == "hit_quads_per_kcycle" { print $3 }' "$out/workload.log")
latency=$(awk '$1 == "FIGURE" && $2 == "hit_latency_cycles" { print $3 }' "$out/latency.log")
if [ -z "$rate" ] || [ -z "$latency" ]; then
  echo "FAIL decoders8: the runs printed no throughput or latency figure"
  exit 1
fi
if [ "$latency" -gt 13 ] || [ "$rate" -lt 450 ]; then
  failed=1
fi

verdict=$([ $failed -eq 0 ] && echo PASS || echo FAIL)
echo "$verdict decoders8: $rate quads per thousand cycles, hit latency $latency cycles (+decoders=$decoders, $period ns${plusargs[*]:+, ${plusargs[*]}})"
[ $failed -eq 0 ]
