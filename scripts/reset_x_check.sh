#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/.."
netlist=${1:-build/flow/results/asap7/shad_rroi/${FLOW_VARIANT:-base}/1_2_yosys.v}
work=${RESET_X_WORK:-build/reset_x}
limit=${RESET_X_TIMEOUT:-300}

fail() {
  echo "FAIL reset_x: $*"
  exit 1
}

for tool in iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool not on PATH"
done
[ -f "$netlist" ] || fail "netlist $netlist not found"
grep -q '^module shad_rroi *(' "$netlist" || fail "$netlist has no module shad_rroi"
mkdir -p "$work"

# CELL MODELS
tests/reset_x/cell_models.sh "$netlist" "$work/cells" || fail "no cell models"

# BUILD
sram_models=(tb/models/fakeram_256x64.sv tb/models/fakeram7_128x64.sv)
for model in "${sram_models[@]}"; do
  [ -f "$model" ] || fail "SRAM model $model not found"
done
start=$(date +%s)
timeout "$limit" iverilog -g2012 -s reset_x_tb -o "$work/reset_x.vvp" \
  "$work/cells/cells.v" "${sram_models[@]}" "$netlist" tests/reset_x/reset_x_tb.v \
  > "$work/compile.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "iverilog timed out after $limit s"
[ $status -eq 0 ] || { grep -i error "$work/compile.log" | head -5; fail "iverilog failed, see $work/compile.log"; }

# SIMULATION
timeout "$limit" vvp -n "$work/reset_x.vvp" > "$work/sim.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "simulation timed out after $limit s"
[ $status -eq 0 ] || fail "simulation exited with $status, see $work/sim.log"
echo "reset_x: $netlist, $(( $(date +%s) - start )) s to build and run"

grep -E '^(FAIL|reset_x )' "$work/sim.log"
grep -q '^reset_x samples:' "$work/sim.log" || fail "no result line in $work/sim.log"
if grep -q '^RESET_X PASS$' "$work/sim.log" && ! grep -q '^FAIL' "$work/sim.log"; then
  echo "PASS reset_x"
else
  fail "control outputs unknown after reset"
fi
