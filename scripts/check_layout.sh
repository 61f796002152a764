#!/bin/bash
# Layout checks of jialing_hoc: area figures, then the clock trees at each corner
set -u

# --write-baseline FILE also writes the figures that later layouts are judged against
baseline_out=""
if [[ $# -eq 2 && $1 == --write-baseline ]]; then
  baseline_out=$2
elif [[ $# -ne 0 ]]; then
  echo "usage: $0 [--write-baseline FILE]" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
export HOC_ROOT=${HOC_ROOT:-$root}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export HOC_INPUT=${HOC_INPUT:-$HOC_ROOT/build/final/jialing_hoc.odb}
export HOC_BASELINE=${HOC_BASELINE:-$HOC_ROOT/flow/layout_baseline_1_2.txt}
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
  rm -f "$folder/$part.txt" "$folder/$part.slew.txt" "$folder/$part.figures.txt"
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

# A miss listed in signoff/pending under layout-check/PART/ITEM (* allowed) is reported as open and
# not counted. A listed row under which nothing misses fails, so that the list stays true.
pending_file=${HOC_PENDING:-$HOC_ROOT/signoff/pending}
pending_reason() {
  [[ -f $pending_file ]] || return 0
  local pattern reason
  while read -r pattern reason; do
    # shellcheck disable=SC2053
    if [[ $pattern == layout-check/* && $1 == $pattern ]]; then
      echo "$reason"
      return 0
    fi
  done < "$pending_file"
}

# summary
failures=0
listed_missed=()
{
  echo "# jialing_hoc layout check of $HOC_INPUT"
  echo "# baseline $HOC_BASELINE"
  for part in area SS TT FF; do
    file=$folder/$part.txt
    if [[ $part == area ]]; then
      names="utilization notch_empty vt_mix hold_buffers"
    else
      names="parasitics core_clk_insertion core_clk_skew core_clk_sram core_clk_slew fabric_clk_insertion fabric_clk_skew fabric_clk_slew"
      names="$names core_clk_mean_arrival fabric_clk_mean_arrival"
      [[ $part == SS ]] && names="$names core_clk_skew_target"
    fi
    if [[ ! -f $file ]] || ! grep -q "^check_layout $part: " "$file"; then
      printf "FAIL %-4s %-22s %s\n" "$part" verdict "none, see $folder/$part.log"
      grep -m 3 -E "^(Error|\[ERROR)" "$folder/$part.log" | sed "s/^/     /"
      failures=$((failures + 1))
      continue
    fi
    printf -v tag "%-4s" "$part"
    while read -r verdict name detail; do
      key=layout-check/$part/$name
      reason=$(pending_reason "$key")
      if [[ $verdict == FAIL && -n $reason ]]; then
        printf "OPEN %-4s %-22s %s (listed in signoff/pending as %s: %s)\n" "$part" "$name" "$detail" "$key" "$reason"
        listed_missed+=("$key")
        continue
      fi
      printf "%s %-4s %-22s %s\n" "$verdict" "$part" "$name" "$detail"
      [[ $verdict == FAIL ]] && failures=$((failures + 1))
    done < <(grep -v -E "^(#|check_layout )" "$file")
    for name in $names; do
      if ! grep -q -E "^[A-Z]+ +$name " "$file"; then
        printf "FAIL %-4s %-22s %s\n" "$part" "$name" "no figure"
        failures=$((failures + 1))
      fi
    done
    if [[ $(cat "$folder/$part.status") != 0 ]] && ! grep -q "^FAIL" "$file"; then
      printf "FAIL %-4s %-22s %s\n" "$part" status "the session ended with $(cat "$folder/$part.status")"
      failures=$((failures + 1))
    fi
  done
  if [[ -f $pending_file ]]; then
    while read -r pattern _; do
      [[ $pattern == layout-check/* ]] || continue
      matched=0
      for key in "${listed_missed[@]}"; do
        # shellcheck disable=SC2053
        [[ $key == $pattern ]] && matched=1
      done
      if ((!matched)); then
        printf "FAIL %-4s %-22s %s\n" "list" "$pattern" "listed in signoff/pending, but the check does not miss it"
        failures=$((failures + 1))
      fi
    done < "$pending_file"
  fi
  if ((failures)); then
    echo "check_layout: FAIL ($failures)"
  else
    echo "check_layout: PASS"
  fi
} > "$report"

cat "$report"
if [[ -z $baseline_out ]]; then
  ((failures == 0))
  exit
fi

# The baseline is written from any layout whose figures were all measured, whatever its verdict, since
# release 1.2 misses the release 1.3 targets that are judged against it.
entries=()
for part in area SS TT FF; do
  if [[ $part == area ]]; then
    names="hold_buffers"
  else
    names="core_clk_mean_arrival core_clk_skew fabric_clk_mean_arrival fabric_clk_skew"
  fi
  for name in $names; do
    values=$(awk -v name="$name" '$1 == name && NF == 2 {print $2}' "$folder/$part.figures.txt" 2>/dev/null)
    if [[ ! $values =~ ^-?[0-9]+(\.[0-9]+)?$ ]]; then
      echo "check_layout: baseline not written, no single figure $part $name in $folder/$part.figures.txt"
      exit 1
    fi
    entries+=("$part $name $values")
  done
done
commit=$(git -C "$(dirname "$HOC_INPUT")" log -1 --format=%h 2>/dev/null)
digest=$(md5sum < "$HOC_INPUT" | cut -d " " -f 1)
{
  echo "# Generated by HOC_INPUT=$HOC_INPUT scripts/check_layout.sh --write-baseline ${baseline_out#$HOC_ROOT/}" \
    "from that layout${commit:+ of commit $commit} (md5 $digest)"
  echo "# part, item, figure in ps or a count"
  printf "%s\n" "${entries[@]}"
} > "$baseline_out.tmp" && mv "$baseline_out.tmp" "$baseline_out"
echo "check_layout: baseline written to $baseline_out"
