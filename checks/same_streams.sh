#!/usr/bin/env bash
set -u
if [ $# -lt 4 ]; then
  echo "FAIL same_streams: usage: same_streams.sh REFERENCE_BENCH PATCHED_BENCH OUT PLUSARGS... [-- EXTRA]"
  exit 2
fi
reference=$1
patched=$2
out=$3
shift 3
for bench in "$reference" "$patched"; do
  if [ ! -x "$bench" ]; then
    echo "FAIL same_streams: no bench at $bench"
    exit 1
  fi
done

# Each run is one line of plusargs. Words after -- go to the patched bench alone, for the bad input.
runs=()
extra=()
while [ $# -gt 0 ]; do
  if [ "$1" = "--" ]; then
    shift
    extra=("$@")
    break
  fi
  runs+=("$1")
  shift
done
mkdir -p "$out/reference" "$out/patched"

# RUNS
# The simulator's closing lines give its own time and memory, which differ between any two runs,
# so both benches run quiet.
differ=()
for index in "${!runs[@]}"; do
  read -r -a words <<< "${runs[$index]}"
  timeout 120 "$reference" "${words[@]}" +verilator+quiet > "$out/reference/$index.log" 2>&1
  timeout 120 "$patched" "${words[@]}" "${extra[@]}" +verilator+quiet > "$out/patched/$index.log" 2>&1
  if ! grep -q -E '^BENCH (PASS|FAIL)' "$out/reference/$index.log"; then
    echo "FAIL same_streams: the reference bench gave no verdict on ${runs[$index]}"
    exit 1
  fi
  # The simulator's line for $finish names the bench's source file, which lies in another copy for
  # each bench; that one line is compared with the file's folder taken out.
  for side in reference patched; do
    sed -E 's|^- [^ ]*/(tb/[^/ ]+:[0-9]+: Verilog \$finish)$|- \1|' "$out/$side/$index.log" > "$out/$side/$index.cmp"
  done
  cmp -s "$out/reference/$index.cmp" "$out/patched/$index.cmp" || differ+=("${runs[$index]}")
done

if [ ${#differ[@]} -gt 0 ]; then
  echo "FAIL same_streams: ${#differ[@]} of ${#runs[@]} runs differ from the reference: ${differ[*]}"
  exit 1
fi
echo "PASS same_streams: all ${#runs[@]} runs give byte-equal logs"
