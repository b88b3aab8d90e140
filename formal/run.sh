#!/usr/bin/env bash
set -euo pipefail

formal=$(cd "$(dirname "$0")" && pwd)
build=${1:-/tmp/murphi}
mkdir -p "$build"

if ! command -v rumur >/dev/null; then
  apt-get update
  apt-get install -y rumur
fi

names=()
expects=()

# Write one configuration. Arguments: name, model, expected error ("" for a
# clean run), then constant overrides as NAME=VALUE.
configure() {
  local name=$1 model=$2 expect=$3
  shift 3
  local source=$build/$name.m
  cp "$formal/$model.m" "$source"
  for override in "$@"; do
    local constant=${override%%=*} value=${override#*=}
    if ! grep -q "^  $constant: " "$source"; then
      echo "$name: $model.m has no constant $constant"
      exit 1
    fi
    sed -i "s/^  $constant: [^;]*;/  $constant: $value;/" "$source"
  done
  names+=("$name")
  expects+=("$expect")
}

# MISS AND FILL PROTOCOL
configure miss_fill miss_fill ""
configure miss_fill_l2_keeps_misses miss_fill "fill with no miss outstanding" \
  L2_DISCARDS_ON_RESET=false
configure miss_fill_l2_keeps_misses_dropped miss_fill "fill written for another miss" \
  L2_DISCARDS_ON_RESET=false FLAG_STRAY_FILL=false

# TAG, FIFO AND HEAD PIPELINE
configure txc_pipeline txc_pipeline ""
configure txc_pipeline_invalidate txc_pipeline "" \
  HEAD_PAIRS=1 INVALIDATES=true

# Each tag-stage rule is taken out once, and the model must catch it.
configure txc_pipeline_tag_write_on_stay txc_pipeline \
  "pass read another block\|read of a line never written" \
  HEAD_PAIRS=1 PROGRESS_CYCLES=0 TAG_WRITE_ON_LEAVE=false
configure txc_pipeline_no_squash txc_pipeline "pass read another block" \
  HEAD_PAIRS=1 PROGRESS_CYCLES=0 SQUASH_BEHIND_TAG_WRITE=false
configure txc_pipeline_token_first txc_pipeline \
  "pass read a block from before an invalidate" \
  HEAD_PAIRS=1 PROGRESS_CYCLES=0 INVALIDATES=true TOKEN_WAITS_FOR_TAG_WRITE=false
# With the drain a hit enters the FIFO only behind a pass that waits for its
# fill, so a late flag shows only with the drain and its check taken out too.
configure txc_pipeline_late_flag txc_pipeline "pass left out of order" \
  HEAD_PAIRS=1 PROGRESS_CYCLES=0 FLAG_SEES_ENTERING_PASS=false \
  DRAIN_WHEN_NO_FILL_OWED=false CHECK_DRAIN=false
configure txc_pipeline_no_drain txc_pipeline \
  "hit queued behind passes that have their blocks" \
  HEAD_PAIRS=1 PROGRESS_CYCLES=0 DRAIN_WHEN_NO_FILL_OWED=false
configure txc_pipeline_short_progress txc_pipeline "no pass leaves" \
  HEAD_PAIRS=1 PROGRESS_CYCLES=7

# BUILD
# The verifiers are built side by side, because each C compile takes seconds.
pids=()
for name in "${names[@]}"; do
  (
    options=()
    grep -q scalarset "$build/$name.m" && options+=(--symmetry-reduction exhaustive)
    rumur "${options[@]}" --output "$build/$name.c" "$build/$name.m"
    cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread
  ) >"$build/$name.build.log" 2>&1 &
  pids+=($!)
done
for i in "${!names[@]}"; do
  if ! wait "${pids[$i]}"; then
    echo "${names[$i]}: build failed, see $build/${names[$i]}.build.log"
    exit 1
  fi
done

# RUN
passed=0
failed=0
for i in "${!names[@]}"; do
  name=${names[$i]}
  expect=${expects[$i]}
  start=$SECONDS
  status=0
  "$build/$name" >"$build/$name.log" 2>&1 || status=$?
  seconds=$((SECONDS - start))
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$build/$name.log" | tail -n 1 || true)

  if [ -z "$expect" ]; then
    if [ $status -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
      echo "PASS $name: $states, $seconds s"
      passed=$((passed + 1))
    else
      echo "FAIL $name: see $build/$name.log"
      grep -A 2 -E 'error trace for|not hit|violated' "$build/$name.log" | head -n 20 || true
      failed=$((failed + 1))
    fi
  elif [ $status -ne 0 ] && grep -q "$expect" "$build/$name.log"; then
    caught=$(grep -o "$expect" "$build/$name.log" | head -n 1)
    echo "PASS $name: caught ($caught), $seconds s"
    passed=$((passed + 1))
  else
    echo "FAIL $name: \"$expect\" not reported, see $build/$name.log"
    failed=$((failed + 1))
  fi
done

echo "model: $passed passed, $failed failed"
[ $failed -eq 0 ]
