#!/usr/bin/env bash
set -u
# A configuration other than the base reads only the pending rows of its own name, such as
# kokanee_txc_bc1_rgb.rc_sink_delay; the base reads the rows of the check's bare name. Sign-off
# takes a key NAME:CHECK for one of its own checks, so the two parts are joined by a dot.
#
# A row excuses only the miss that it states. After its key it gives, in double quotes, the figure
# of the verdict that it excuses, as the check prints it after its name and part, and the reason
# follows:
#   power_target  "83.96 mW"  Sign-off's power ...
# A FAIL whose figure does not begin with that text, or a row that states none, is not excused.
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
    stated=""
    if [ -f "$pending" ]; then
      stated=$(awk -v key="$key" '$1 == key && match($0, /"[^"]+"/) { print substr($0, RSTART + 1, RLENGTH - 2); exit }' "$pending")
    fi
    # The figure follows "FAIL NAME: " and, where the check has parts, "PART: ". It must begin with
    # the stated text, and a number there must end with it.
    figure=${line#"FAIL $name: "}
    states=1
    for text in "$figure" "${figure#*: }"; do
      if [ -n "$stated" ] && [[ $text == "$stated"* ]] && [[ ! ${text#"$stated"} =~ ^[0-9.] ]]; then
        states=0
      fi
    done
    if [ $states -eq 0 ]; then
      line="$line (pending)"
    elif [ -n "$stated" ]; then
      line="$line (its pending row states another miss: \"$stated\")"
      unlisted=$((unlisted + 1))
    else
      unlisted=$((unlisted + 1))
    fi
  fi
  echo "$line"
done
[ $unlisted -eq 0 ]
