#!/usr/bin/env bash
set -u
# A configuration other than the base reads only the pending rows of its own name, such as
# kokanee_txc_bc1_rgb.rc_sink_delay; the base reads the rows of the check's bare name. Sign-off
# takes a key NAME:CHECK for one of its own checks, so the two parts are joined by a dot.
#
# A row excuses only the misses that it states. After its key it gives, each in double quotes, every
# miss of the verdict that it excuses, as the check prints it after its name and part, and the reason
# follows:
#   stage_margins  "reg2out synthesis to placement lost 88.3 ps of 80, 8.3 ps over"  Synthesis ...
# A verdict that names several misses joins them by "; ", and each must equal one that the row
# states. A FAIL with a miss that no row states in full, or with no row, is not excused.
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
  # A miss with a row of its name in the pending list is still shown, but does not fail the summary
  # when the row states it.
  if [[ $line == FAIL* ]]; then
    key="${config:+$config.}$name"
    # The misses that the row states, each in double quotes, one after another after its key.
    stated=()
    row=""
    if [ -f "$pending" ]; then
      row=$(awk -v key="$key" '$1 == key { print; exit }' "$pending")
    fi
    rest=${row#"$key"}
    while [[ $rest =~ ^[[:space:]]*\"([^\"]+)\"(.*)$ ]]; do
      stated+=("${BASH_REMATCH[1]}")
      rest=${BASH_REMATCH[2]}
    done
    # The figure follows "FAIL NAME: " and, where the check has parts, "PART: " (one word). Its
    # misses are joined by "; ".
    figure=${line#"FAIL $name: "}
    if [[ $figure =~ ^[A-Za-z0-9_.]+:\  ]]; then
      figure=${figure#*: }
    fi
    unstated=()
    rest=$figure
    while :; do
      miss=${rest%%; *}
      found=0
      for text in "${stated[@]}"; do
        if [ "$miss" = "$text" ]; then
          found=1
        fi
      done
      if [ $found -eq 0 ]; then
        unstated+=("\"$miss\"")
      fi
      [[ $rest == *"; "* ]] || break
      rest=${rest#*; }
    done
    if [ ${#unstated[@]} -eq 0 ]; then
      line="$line (pending)"
    elif [ ${#stated[@]} -gt 0 ]; then
      list=""
      for miss in "${unstated[@]}"; do
        list="${list:+$list, }$miss"
      done
      line="$line (its pending row does not state: $list)"
      unlisted=$((unlisted + 1))
    else
      unlisted=$((unlisted + 1))
    fi
  fi
  echo "$line"
done
[ $unlisted -eq 0 ]
