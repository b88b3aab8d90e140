#!/usr/bin/env bash
set -u
# Bad inputs of the own-check summary (checks/own_summary.sh), read with the project's pending list:
#   1. a capacitance miss, which no row may excuse, and a power figure that no row states
#      (tests/cases/own_summary), for the base and each configuration's rows;
#   2. stage-margin verdicts that name a loss beside the one that the row states
#      (tests/cases/own_summary_stage_losses), for the base's and the derivative's rows;
#   3. from each configuration's own stage_margins row, a verdict of the losses that it states with
#      one more joined by "; ", which must fail, and the stated losses alone, which must pass.
# Usage: own_summary_faults.sh PENDING WORK_FOLDER
pending=$1
work=$2
configs="base kokanee_txc_bc1_rgb kokanee_txc_1200 kokanee_txc_32k"
extra="reg2reg clock_tree to global_route lost 45.0 ps of 25, 20.0 ps over"
status=0
mkdir -p "$work"

option() {
  test "$1" = base || echo "--config $1"
}

# expect fail|pass CASE_FOLDER CONFIGURATION CHECK...
expect() {
  local want=$1 dir=$2 config=$3
  shift 3
  local log="$work/$(basename "$dir")_$config.log"
  bash checks/own_summary.sh $(option "$config") "$dir" "$pending" "$@" > "$log"
  local code=$?
  if [ "$want" = fail ] && [ $code -eq 0 ]; then
    echo "own_summary passed $dir with the rows of $config"; cat "$log"; status=1
  elif [ "$want" = fail ] && grep -q '(pending)$' "$log"; then
    echo "own_summary excused a miss of $dir with the rows of $config"; cat "$log"; status=1
  elif [ "$want" = pass ] && [ $code -ne 0 ]; then
    echo "own_summary did not excuse the stated losses of $dir with the rows of $config"; cat "$log"; status=1
  elif [ $code -gt 1 ]; then
    echo "own_summary stopped on $dir with the rows of $config"; cat "$log"; status=1
  else
    echo "own_summary $( [ "$want" = fail ] && echo fails || echo passes ) on $dir with the rows of $config, as it must"
  fi
}

for config in $configs; do
  expect fail tests/cases/own_summary "$config" rc_capacitance power_target
done
expect fail tests/cases/own_summary_stage_losses/base base stage_margins
expect fail tests/cases/own_summary_stage_losses/kokanee_txc_32k kokanee_txc_32k stage_margins

for config in $configs; do
  key=stage_margins
  test "$config" = base || key="$config.stage_margins"
  row=$(awk -v key="$key" '$1 == key { print; exit }' "$pending")
  if [ -z "$row" ]; then
    echo "no $key row in $pending: case 3 does not apply to $config"
    continue
  fi
  rest=${row#"$key"}
  stated=""
  while [[ $rest =~ ^[[:space:]]*\"([^\"]+)\"(.*)$ ]]; do
    stated="${stated:+$stated; }${BASH_REMATCH[1]}"
    rest=${BASH_REMATCH[2]}
  done
  if [ -z "$stated" ]; then
    echo "the $key row states no loss"; status=1
    continue
  fi
  mkdir -p "$work/stated_$config" "$work/added_$config"
  echo "FAIL stage_margins: $stated" > "$work/stated_$config/stage_margins.txt"
  echo "FAIL stage_margins: $stated; $extra" > "$work/added_$config/stage_margins.txt"
  expect pass "$work/stated_$config" "$config" stage_margins
  expect fail "$work/added_$config" "$config" stage_margins
done
exit $status
