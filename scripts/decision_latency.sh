#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/.."
netlist=${1:-build/flow/results/asap7/shad_rroi/${FLOW_VARIANT:-base}/1_2_yosys.v}
work=${LATENCY_WORK:-build/latency}
limit=${LATENCY_TIMEOUT:-600}
max_latency=24

fail() {
  echo "FAIL decision_latency: $*"
  exit 1
}

for tool in verilator iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not on PATH"
done
[ -f "$netlist" ] || fail "netlist $netlist not found"
mkdir -p "$work"

show() {
  grep -E '^(pair|LATENCY)' "$1" | sed 's/^/  /'
}

figure() {
  sed -n 's/^LATENCY \([0-9][0-9]*\) pairs [0-9][0-9]*$/\1/p' "$1"
}

# RTL
rtl=(rtl/shad_rroi_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/shad_rroi_pkg.sv ] || rtl+=("$file")
done
timeout "$limit" verilator --binary --timing -j 4 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style \
  --top-module latency_tb --Mdir "$work/rtl" -o latency_tb \
  "${rtl[@]}" tb/models/*.sv tests/latency/latency_tb.sv > "$work/rtl_build.log" 2>&1 \
  || fail "Verilator build failed or timed out, see $work/rtl_build.log"
timeout "$limit" "$work/rtl/latency_tb" > "$work/rtl.log" 2>&1 \
  || fail "RTL run failed or timed out, see $work/rtl.log"
echo "rtl:"
show "$work/rtl.log"
rtl_latency=$(figure "$work/rtl.log")

# NETLIST
tests/reset_x/cell_models.sh "$netlist" "$work/cells" || fail "no cell models"
python3 tests/latency/probe_paths.py "$netlist" shad_rroi "$work/probes.vh" || fail "no probes in $netlist"
timeout "$limit" iverilog -g2012 -s latency_tb -o "$work/netlist.vvp" \
  "$work/cells/cells.v" tb/models/fakeram_256x64.sv tb/models/fakeram7_128x64.sv "$netlist" \
  "$work/probes.vh" tests/latency/latency_tb.sv > "$work/netlist_build.log" 2>&1 \
  || fail "iverilog failed or timed out, see $work/netlist_build.log"
timeout "$limit" vvp -n "$work/netlist.vvp" > "$work/netlist.log" 2>&1 \
  || fail "netlist run failed or timed out, see $work/netlist.log"
echo "netlist:"
show "$work/netlist.log"
netlist_latency=$(figure "$work/netlist.log")

# RESULT
echo "decision_latency rtl ${rtl_latency:-none} netlist ${netlist_latency:-none} limit $max_latency"
[ -n "$rtl_latency" ] || fail "no latency from the RTL run"
[ -n "$netlist_latency" ] || fail "no latency from the netlist run"
[ "$rtl_latency" -le "$max_latency" ] || fail "RTL latency over $max_latency cycles"
[ "$rtl_latency" -eq "$netlist_latency" ] || fail "RTL and netlist latencies differ"
echo "PASS decision_latency"
