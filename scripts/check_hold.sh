#!/bin/bash
# Hold of the final jialing_hoc against the top level's margin, at SS, TT and FF in both modes
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
export HOC_ROOT=${HOC_ROOT:-$root}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export HOC_INPUT=${HOC_INPUT:-$HOC_ROOT/build/final/jialing_hoc.odb}
export HOC_SPEF=${HOC_SPEF:-$HOC_ROOT/build/final/jialing_hoc.extracted.spef}
report=${HOC_REPORT:-$HOC_ROOT/build/hold_check/report.txt}
folder=$(dirname "$report")
time_limit=${HOC_TIME_LIMIT:-1800}
mkdir -p "$folder"

# A session that crashes or runs out of time leaves no verdict line, which counts as a failure.
run_part() {
  local corner=$1 mode=$2
  local part=${corner}_$mode
  rm -f "$folder/$part.txt"
  env HOC_CORNER="$corner" HOC_MODE="$mode" HOC_REPORT="$folder/$part.txt" \
    timeout "$time_limit" openroad -exit -no_init -threads 2 "$HOC_ROOT/scripts/check_hold.tcl" \
    > "$folder/$part.log" 2>&1
}

for corner in SS TT FF; do
  run_part "$corner" func &
  run_part "$corner" shift &
done
wait

failures=0
{
  echo "# jialing_hoc hold check of $HOC_INPUT with $HOC_SPEF"
  for corner in SS TT FF; do
    for mode in func shift; do
      file=$folder/${corner}_$mode.txt
      if [[ ! -f $file ]] || ! grep -q "^check_hold $corner $mode: " "$file"; then
        printf "FAIL %-2s %-5s %s\n" "$corner" "$mode" "no verdict, see $folder/${corner}_$mode.log"
        failures=$((failures + 1))
        continue
      fi
      grep -v "^check_hold " "$file"
      grep -q "^check_hold $corner $mode: PASS$" "$file" || failures=$((failures + 1))
    done
  done
  if ((failures)); then
    echo "check_hold: FAIL ($failures)"
  else
    echo "check_hold: PASS"
  fi
} > "$report"

cat "$report"
((failures == 0))
