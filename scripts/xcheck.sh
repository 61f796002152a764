#!/usr/bin/env bash
# Four-state reset check of the synthesized jialing_hoc netlist under Icarus
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=$flow_home/platforms/asap7/verilog/stdcell
netlist=$root/build/synth/jialing_hoc.v
out=$root/build/xcheck
name=xcheck
defines=()

fail() {
  echo "xcheck: $*" >&2
  echo "XCHECK FAIL"
  exit 1
}

# --inject forces the irq flop to X for one cycle, to show the check failing
case "${1:-}" in
  "") ;;
  --inject)
    name=xcheck_inject
    defines=(-DXCHECK_INJECT)
    ;;
  *) fail "unknown argument $1" ;;
esac

for tool in iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -f "$netlist" ] || fail "missing $netlist, run make synth"

# Kit models, read in place. The SEQ file has its own ICGx1 model, so the project's clock gate
# model is not read with it.
models=()
for group in AO INVBUF OA SEQ SIMPLE; do
  found=("$cells"/asap7sc7p5t_"$group"_RVT_TT_*.v)
  [ ${#found[@]} -eq 1 ] && [ -f "${found[0]}" ] || fail "expected one $group RVT model in $cells"
  models+=("${found[0]}")
done

# The kit has Verilog models of the RVT cells only. LVT and SLVT cells have the same functions, so
# a copy of the netlist names their RVT twins.
mkdir -p "$out"
sed -E 's/\b([A-Za-z0-9]+_ASAP7_75t)_(SL|L)\b/\1_R/g' "$netlist" > "$out/jialing_hoc_rvt.v"
if grep -qE '_ASAP7_75t_(SL|L)\b' "$out/jialing_hoc_rvt.v"; then
  fail "LVT or SLVT cell names left in $out/jialing_hoc_rvt.v"
fi

# The testbench comes first, so that its timescale also holds for the netlist
timeout 300 iverilog -g2012 "${defines[@]}" -o "$out/$name.vvp" -s jialing_hoc_xcheck_tb \
  "$root/tb/jialing_hoc_xcheck_tb.sv" "$out/jialing_hoc_rvt.v" \
  "$root/tb/models/fakeram_256x128.v" "$root/tb/models/fakeram_256x64.v" "${models[@]}" \
  > "$out/$name.compile.log" 2>&1 || fail "iverilog failed, see $out/$name.compile.log"

status=0
timeout 300 vvp -n "$out/$name.vvp" > "$out/$name.log" 2>&1 || status=$?
grep -vE '^(VCD|.*\$finish called)' "$out/$name.log" || true
[ "$status" -eq 0 ] || fail "vvp exit code $status, see $out/$name.log"
grep -q '^XCHECK PASS' "$out/$name.log" || fail "no XCHECK PASS line in $out/$name.log"
