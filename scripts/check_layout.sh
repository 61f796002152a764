#!/bin/bash
# Layout checks of jialing_hoc: area figures, then the clock trees at each corner
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
export HOC_ROOT=${HOC_ROOT:-$root}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export HOC_INPUT=${HOC_INPUT:-$HOC_ROOT/build/final/jialing_hoc.odb}
report=${HOC_REPORT:-$HOC_ROOT/build/layout_check/report.txt}
folder=$(dirname "$report")
threads=${HOC_THREADS:-4}
time_limit=${HOC_TIME_LIMIT:-3600}
mkdir -p "$folder"

# One session for each part, each with its own report and log. A session that crashes or runs out of
# time leaves no verdict line, which the summary below counts as a failure.
run_part() {
  local part=$1
  local corner=$2
  rm -f "$folder/$part.txt" "$folder/$part.slew.txt"
  env HOC_CORNER="$corner" HOC_REPORT="$folder/$part.txt" \
    timeout "$time_limit" openroad -exit -no_init -threads "$threads" "$HOC_ROOT/scripts/check_layout.tcl" \
    > "$folder/$part.log" 2>&1
  echo $? > "$folder/$part.status"
}

# two sessions at a time
run_part area "" &
run_part SS SS &
wait
run_part TT TT &
run_part FF FF &
wait

# summary
failures=0
{
  echo "# jialing_hoc layout check of $HOC_INPUT"
  for part in area SS TT FF; do
    file=$folder/$part.txt
    if [[ $part == area ]]; then
      names="utilization notch_empty vt_mix"
    else
      names="parasitics core_clk_insertion core_clk_skew core_clk_sram core_clk_slew fabric_clk_insertion fabric_clk_skew fabric_clk_slew"
    fi
    if [[ ! -f $file ]] || ! grep -q "^check_layout $part: " "$file"; then
      printf "FAIL %-4s %-22s %s\n" "$part" verdict "none, see $folder/$part.log"
      grep -m 3 -E "^(Error|\[ERROR)" "$folder/$part.log" | sed "s/^/     /"
      failures=$((failures + 1))
      continue
    fi
    printf -v tag "%-4s" "$part"
    grep -v -E "^(#|check_layout )" "$file" | sed "s/^\([A-Z]*\) */\1 $tag /"
    for name in $names; do
      if ! grep -q -E "^[A-Z]+ +$name " "$file"; then
        printf "FAIL %-4s %-22s %s\n" "$part" "$name" "no figure"
        failures=$((failures + 1))
      fi
    done
    failures=$((failures + $(grep -c "^FAIL" "$file")))
    if [[ $(cat "$folder/$part.status") != 0 ]] && ! grep -q "^FAIL" "$file"; then
      printf "FAIL %-4s %-22s %s\n" "$part" status "the session ended with $(cat "$folder/$part.status")"
      failures=$((failures + 1))
    fi
  done
  if ((failures)); then
    echo "check_layout: FAIL ($failures)"
  else
    echo "check_layout: PASS"
  fi
} > "$report"

cat "$report"
((failures == 0))
