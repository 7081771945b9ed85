#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/.."
netlist=${1:-}
work=${SCAN_WORK:-build/scan}
chains=16
limit=${SCAN_TIMEOUT:-600}

fail() {
  echo "FAIL scan_shift: $*"
  exit 1
}

[ -n "$netlist" ] || fail "usage: scripts/scan_shift_check.sh NETLIST"
for tool in yosys iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not on PATH"
done
[ -f "$netlist" ] || fail "netlist $netlist not found"
mkdir -p "$work"

# CELL MODELS
tests/reset_x/cell_models.sh "$netlist" "$work/cells" || fail "no cell models"
sram_models=(tb/models/fakeram_256x64.sv tb/models/fakeram7_128x64.sv)

# CHAINS
# Cells and macros are read as black boxes, so the flattened netlist keeps them as instances.
# Synthesis marks every module keep_hierarchy, which would stop the flattening.
rm -f "$work/netlist.json" "$work/chains.hex"
timeout "$limit" yosys -q -l "$work/flatten.log" -p "
  read_verilog -lib $work/cells/cells.v
  read_verilog -sv -lib ${sram_models[*]}
  read_verilog $netlist
  hierarchy -check -top shad_rroi
  setattr -mod -unset keep_hierarchy
  flatten
  hierarchy -top shad_rroi
  write_json $work/netlist.json" > /dev/null 2>&1 \
  || fail "yosys could not read or flatten $netlist, see $work/flatten.log"
python3 tests/scan/trace_chains.py "$work/netlist.json" shad_rroi "$chains" "$work/chains.hex" \
  > "$work/chains.log" 2>&1
status=$?
cat "$work/chains.log"
[ $status -eq 0 ] && [ -s "$work/chains.hex" ] || fail "chains could not be traced"

# SHIFT
timeout "$limit" iverilog -g2012 -s scan_shift_tb -o "$work/scan_shift.vvp" \
  "$work/cells/cells.v" "${sram_models[@]}" "$netlist" tests/scan/scan_shift_tb.v \
  > "$work/compile.log" 2>&1 \
  || fail "iverilog failed or timed out, see $work/compile.log"
timeout "$limit" vvp -n "$work/scan_shift.vvp" +chains="$work/chains.hex" > "$work/sim.log" 2>&1 \
  || fail "simulation failed or timed out, see $work/sim.log"

grep -E '^(FAIL|scan_shift:)' "$work/sim.log"
grep -q '^scan_shift:' "$work/sim.log" || fail "no result line in $work/sim.log"
if grep -q '^SCAN_SHIFT PASS$' "$work/sim.log" && ! grep -q '^FAIL' "$work/sim.log"; then
  echo "PASS scan_shift"
else
  fail "shifted pattern did not arrive unchanged"
fi
