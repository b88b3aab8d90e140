#!/usr/bin/env bash
# Landing checks: the set-up's fault case, sign-off's function groups on release 1.1, on the
# patched copy of release 1.2, on the 1.2 GHz grade's copy and on the 32 KB derivative's copy, each
# with its changed-code checks (the base's of the fill buffer's mend), the stage-margin and summary
# checks on their bad inputs, the derivative's capacity check, the flow through placement of
# the base and the grade, the guards on their bad inputs, equivalence of each placed netlist, the
# base's early sign-off run, its floorplan checks and the router cases of the notch's pins and of
# port delays against a reference pin. The derivative's flow through placement, its floorplan
# check, early run and placed equivalence run in make signoff with its own checks.
set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
THREADS=${THREADS:-8}
mkdir -p "$BUILD/ci"
passed=0
failed=0

step() {
  local name=$1
  shift
  local log="$BUILD/ci/$name.log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -15 "$log"
  fi
}

# TOOLS
step tools make tools_present

# TECHNOLOGY SET-UP AND COPIES
# The base's set-up and the patched copies are made once here, before the lanes that share them: the
# base's flow and the grade's read the set-up, and every copy starts from release 1.2's.
step tech_faults make tech_fault
step tech make tech
step sources make eco_sources grade_sources derivative_sources

# SIGN-OFF'S FUNCTION GROUPS
# Release 1.1's, the release 1.2 ECO's on the patched copy, the 1.2 GHz grade's on its copy (benches
# at 0.833 ns) and the 32 KB derivative's on its copy (+sets=256), one at a time on an otherwise idle
# machine. Run side by side with the other lanes, the mutants group of one of them failed once to
# start a bench ("Text file busy", a race inside the sign-off command when the machine is loaded);
# on its own each has started every bench.
step function signoff run signoff/kokanee_txc.toml --only lock,design,bench,mutants,coverage \
  --out "$BUILD/signoff/ci"
step eco_function make eco_function
step grade_function make grade_function
step derivative_function make derivative_function

# LANES
# The configurations' changed-code checks and the base's flow share no folder, so they run side by
# side, a lane each, and each lane keeps its own order. A lane's lines are counted once all have
# ended.
base_lane() {
  step mend_changed_code make THREADS="$THREADS" mend_changed_code
  step changed_coverage_fault make changed_coverage_fault
  step changed_mutants_fault make THREADS="$THREADS" changed_mutants_fault
  step summary_faults make stage_margins_fault synth_stage_slack_fault own_summary_fault
}

# The release 1.2 ECO's changed code: its own coverage and mutant checks.
eco_lane() {
  step eco_changed_code make THREADS="$THREADS" eco_changed_code
}

# The 1.2 GHz grade's changed code, and its flow through placement with the equivalence proof of the
# placed netlist.
grade_lane() {
  step grade_changed_code make THREADS="$THREADS" grade_changed_code
  step grade_flow make THREADS="$THREADS" grade_place
  step grade_equivalence make THREADS="$THREADS" grade_equivalence_placed
}

# The 32 KB derivative's changed code, and its capacity check with its bad input.
derivative_lane() {
  step derivative_changed_code make THREADS="$THREADS" derivative_changed_code
  step derivative_capacity make THREADS="$THREADS" derivative_capacity derivative_capacity_fault
}

# The base's flow through placement, its guards, the placed netlist's equivalence, the early
# sign-off run, the floorplan check with its bad inputs and the router cases.
base_flow() {
  step flow make THREADS="$THREADS" place
  step guards make THREADS="$THREADS" guards_faults
  step equivalence make THREADS="$THREADS" equivalence_placed
  step early signoff run signoff/kokanee_txc.toml --early "$BUILD/pnr/4_place.def" \
    --out "$BUILD/signoff/early"
  step floorplan make THREADS="$THREADS" floorplan_check
  step floorplan_faults make THREADS="$THREADS" floorplan_check_faults
  step notch_pins make -f tests/cases/notch_pins/Makefile BUILD="$BUILD" THREADS="$THREADS" notch_pins
  step port_reference make -f tests/cases/port_reference/Makefile BUILD="$BUILD" THREADS=2 port_reference
  step port_reference_fault make -f tests/cases/port_reference/Makefile BUILD="$BUILD" THREADS=2 port_reference_fault
}

lanes="base_lane eco_lane grade_lane derivative_lane base_flow"
for lane in $lanes; do
  $lane > "$BUILD/ci/$lane.lane" 2>&1 &
done
wait
for lane in $lanes; do
  cat "$BUILD/ci/$lane.lane"
  passed=$((passed + $(grep -c -E '^PASS [a-z0-9_]+ \([0-9]+ s\)$' "$BUILD/ci/$lane.lane")))
  failed=$((failed + $(grep -c -E '^FAIL [a-z0-9_]+ \([0-9]+ s\), last lines' "$BUILD/ci/$lane.lane")))
done
test "$(cat "$BUILD"/ci/*.lane | grep -c -E '^(PASS|FAIL) [a-z0-9_]+ \([0-9]+ s\)')" -eq 19 \
  || { echo "FAIL lanes: not every step of the five lanes reported"; failed=$((failed + 1)); }

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
