#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/.."
results=${SELFTEST_RESULTS:-build/flow/results/asap7/shad_rroi/${FLOW_VARIANT:-base}}
netlist=${SELFTEST_NETLIST:-$results/1_2_yosys.v}
synth_odb=${SELFTEST_SYNTH_ODB:-$results/1_synth.odb}
placed_odb=${SELFTEST_PLACED_ODB:-$results/3_6_place_repair_timing.odb}
work=${SELFTEST_WORK:-build/selftest}
threads=${SELFTEST_THREADS:-4}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
lib_dir=$flow_home/platforms/asap7/lib/NLDM

inputs=$work/inputs
logs=$work/logs
rm -rf "$inputs" "$logs" "$work/reports" "$work/reset_x" "$work/latency" "$work/scan"
mkdir -p "$inputs" "$logs" "$work/reports"
misses=0
openroad=(openroad -no_init -no_splash -threads "$threads" -exit)

shopt -s nullglob
libs=()
for vt in LVT RVT SLVT; do
  libs+=("$lib_dir"/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*)
done
shopt -u nullglob
[ ${#libs[@]} -gt 0 ] || libs=("$lib_dir/asap7sc7p5t_*_SS_nldm_2*.lib*")
libs+=("$lib_dir/fakeram_256x64.lib" "$lib_dir/fakeram7_128x64.lib")

# FUNCTIONS
missing() {
  local name=$1
  shift
  local file
  for file in "$@"; do
    if [ ! -s "$file" ]; then
      echo "selftest $name: cannot run, missing $file"
      misses=$((misses + 1))
      return 0
    fi
  done
  return 1
}

# A case passes when the check exits non-zero and prints its FAIL line. When a detail pattern is given, that
# line must be there too, so that a check failing for an unrelated reason is not taken for a catch.
expect_fail() {
  local name=$1 fail_pattern=$2 detail_pattern=$3
  shift 3
  local log=$logs/$name.log
  "$@" > "$log" 2>&1
  local status=$?
  local fail_line detail_line
  fail_line=$(grep -E -m1 "$fail_pattern" "$log")
  detail_line=""
  [ -n "$detail_pattern" ] && detail_line=$(grep -E -m1 "$detail_pattern" "$log")
  if [ $status -eq 0 ]; then
    echo "selftest $name: DID NOT FAIL (exit 0, see $log)"
    misses=$((misses + 1))
  elif [ -z "$fail_line" ] || { [ -n "$detail_pattern" ] && [ -z "$detail_line" ]; }; then
    echo "selftest $name: DID NOT FAIL on the fault (exit $status, no FAIL line for it, see $log)"
    grep -E -m3 'FAIL|ERROR|Error' "$log" | sed 's/^/  /'
    misses=$((misses + 1))
  elif [ -n "$detail_line" ] && [ "$detail_line" != "$fail_line" ]; then
    echo "selftest $name: failed as expected: $fail_line [$detail_line]"
  else
    echo "selftest $name: failed as expected: $fail_line"
  fi
}

# SLVT SHARE
# One SLVT cell among three kit cells is 33%, just over the limit. The tap and filler must not be counted.
cat > "$inputs/slvt_heavy.v" << 'EOF'
module slvt_heavy (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_L u_inv (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R u_buf (.A(n2), .Y(y));
  TAPCELL_ASAP7_75t_R u_tap ();
  FILLERxp5_ASAP7_75t_R u_fill ();
endmodule
EOF
: > "$inputs/empty.v"
expect_fail vt_share_slvt '^vt_share: FAIL$' '^vt_share: cells' \
  python3 scripts/vt_share.py "$inputs/slvt_heavy.v"
expect_fail vt_share_empty '^vt_share: FAIL no kit cells' '' \
  python3 scripts/vt_share.py "$inputs/empty.v"

# REGISTER FANOUT
if ! missing register_fanout_limit "$placed_odb" "${libs[@]}"; then
  expect_fail register_fanout_limit '^register_fanout: FAIL$' '^register_fanout: [0-9]+ registers' \
    env ODB="$placed_odb" LIBS="${libs[*]}" FANOUT_LIMIT=4 REPORT="$work/reports/register_fanout.txt" \
    "${openroad[@]}" scripts/register_fanout.tcl
fi

# IOU STAGE SPREAD
spread_env=(ODB="$placed_odb" LIBS="${libs[*]}" RC_TCL=flow/scripts/parasitics.tcl
  PLATFORM_DIR="$flow_home/platforms/asap7")
if ! missing stage_spread_limit "$placed_odb" "${libs[@]}"; then
  expect_fail stage_spread_limit '^stage_spread: FAIL$' '^stage_spread: stages' \
    env "${spread_env[@]}" SDC=flow/constraints/shad_rroi_func.sdc STAGE_LIMIT_PS=5 \
    REPORT="$work/reports/stage_spread.txt" "${openroad[@]}" scripts/stage_spread.tcl
fi
if ! missing stage_spread_no_sdc "$placed_odb" "${libs[@]}"; then
  expect_fail stage_spread_no_sdc '^stage_spread: FAIL cannot read .*absent\.sdc' '' \
    env "${spread_env[@]}" SDC="$inputs/absent.sdc" \
    REPORT="$work/reports/stage_spread_no_sdc.txt" "${openroad[@]}" scripts/stage_spread.tcl
fi

# NETLIST COPIES
[ -s "$netlist" ] && cp "$netlist" "$inputs/1_2_yosys.v"

# The hold gate of the crop_tlast register takes the active-high reset from the QN of rst_n_q. Tying that
# one input to 0 leaves the register holding its power-up X through reset.
python3 - "$inputs/1_2_yosys.v" "$inputs/crop_tlast_no_reset.v" > "$logs/edit_reset.log" 2>&1 << 'EOF'
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
start = text.index("module \\crop_output$")
end = text.index("endmodule", start)
module = text[start:end]


def flop_pins(name):
    match = re.search(r"\n  (\w+) \\" + re.escape(name) + r"\$\S*\s*\((.*?)\);", module, re.S)
    if not match:
        sys.exit(f"no register {name} in crop_output")
    return {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*?)\)", match.group(2))}


tlast = flop_pins("crop_tlast")["QN"]
reset = flop_pins("rst_n_q")["QN"]
gates = [cell for cell in re.finditer(r"\n  (\w+) (\S+) \((.*?)\);", module, re.S)
         if f"({tlast})" in cell.group(3) and f"({reset})" in cell.group(3)]
if len(gates) != 1:
    sys.exit(f"{len(gates)} gates hold crop_tlast under reset, expected one")
gate = gates[0]
module = module.replace(gate.group(0), gate.group(0).replace(f"({reset})", "(1'b0)", 1))
open(target, "w").write(text[:start] + module + text[end:])
print(f"crop_tlast hold gate {gate.group(2)} ({gate.group(1)}): reset input {reset} tied to 1'b0")
EOF

# The output inverter of decision_valid in iou_unit becomes a flop with the same polarity, one cycle later.
python3 - "$inputs/1_2_yosys.v" "$inputs/decision_extra_stage.v" > "$logs/edit_latency.log" 2>&1 << 'EOF'
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
start = text.index("module \\iou_unit$")
end = text.index("endmodule", start)
module = text[start:end]

drivers = [cell for cell in re.finditer(r"\n  (\w+) (\S+) \((.*?)\);", module, re.S)
           if re.search(r"\.(Y|QN?)\(decision_valid\)", cell.group(3))]
if len(drivers) != 1 or not drivers[0].group(1).startswith("INV"):
    sys.exit("decision_valid is not driven by one inverter in iou_unit")
driver = drivers[0]
net = re.search(r"\.A\(([^()]*?)\s*\)", driver.group(3)).group(1)
stage = f"\n  DFFHQNx1_ASAP7_75t_L {driver.group(2)} (\n    .CLK(clk),\n    .D({net}),\n    .QN(decision_valid)\n  );"
open(target, "w").write(text[:start] + module.replace(driver.group(0), stage) + text[end:])
print(f"decision_valid inverter {driver.group(2)} ({driver.group(1)}) replaced by a flop on clk")
EOF

# RESET
if ! missing reset_x_crop_tlast "$netlist" "$inputs/crop_tlast_no_reset.v"; then
  expect_fail reset_x_crop_tlast '^FAIL reset_x: control outputs unknown' '^FAIL crop_tlast unknown' \
    env RESET_X_WORK="$work/reset_x" bash scripts/reset_x_check.sh "$inputs/crop_tlast_no_reset.v"
fi

# DECISION LATENCY
if ! missing decision_latency_stage "$netlist" "$inputs/decision_extra_stage.v"; then
  expect_fail decision_latency_stage '^FAIL decision_latency: RTL and netlist latencies differ' '^decision_latency rtl' \
    env LATENCY_WORK="$work/latency" bash scripts/decision_latency.sh "$inputs/decision_extra_stage.v"
fi
expect_fail decision_latency_no_netlist '^FAIL decision_latency: netlist .* not found' '' \
  env LATENCY_WORK="$work/latency" bash scripts/decision_latency.sh "$inputs/absent.v"

# SCAN SHIFT
if ! missing scan_shift_unstitched "$netlist" "$inputs/1_2_yosys.v"; then
  expect_fail scan_shift_unstitched '^FAIL scan_shift:' '^FAIL chains:' \
    env SCAN_WORK="$work/scan" bash scripts/scan_shift_check.sh "$inputs/1_2_yosys.v"
fi

# FLOORPLAN
# Bank 1 is mirrored in place, so its pins face the back of bank 4. In a second copy it keeps R0 and moves east
# by whole sites until it overlaps the nearest macro on that side.
if [ -s "$placed_odb" ]; then
  cat > "$inputs/edit_macros.tcl" << 'EOF'
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set bank [$block findInst {u_sampler/u_tile/bank\[1\].u_sram/u_macro}]
if {$bank eq "NULL" || [$bank getOrient] ne "R0"} {
  puts "edit: bank 1 missing or not in R0"
  exit 1
}
set box [$bank getBBox]
set x [$box xMin]
set y [$box yMin]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

$bank setPlacementStatus PLACED
$bank setOrient MY
$bank setLocation $x $y
$bank setPlacementStatus FIRM
write_db $::env(MIRRORED_ODB)
puts "edit: [$bank getName] mirrored to MY at $x $y"

set gap ""
foreach inst [$block getInsts] {
  if {$inst eq $bank || ![[$inst getMaster] isBlock]} continue
  set other [$inst getBBox]
  if {[$other yMin] >= [$box yMax] || [$other yMax] <= [$box yMin] || [$other xMin] < [$box xMax]} continue
  set distance [expr {[$other xMin] - [$box xMax]}]
  if {$gap eq "" || $distance < $gap} { set gap $distance }
}
if {$gap eq ""} {
  puts "edit: no macro east of bank 1"
  exit 1
}
set shift [expr {($gap / $site_width + 1) * $site_width}]
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setLocation [expr {$x + $shift}] $y
$bank setPlacementStatus FIRM
write_db $::env(OVERLAP_ODB)
puts "edit: [$bank getName] moved east by $shift dbu across a gap of $gap dbu"
EOF
  SOURCE_ODB=$placed_odb MIRRORED_ODB=$inputs/bank1_mirrored.odb OVERLAP_ODB=$inputs/bank1_overlap.odb \
    "${openroad[@]}" "$inputs/edit_macros.tcl" > "$logs/edit_macros.log" 2>&1
fi

if ! missing check_floorplan_mirrored "$placed_odb" "$synth_odb" "$inputs/bank1_mirrored.odb"; then
  expect_fail check_floorplan_mirrored '^check_floorplan: [0-9]+ failures' '^FAIL: .*faces a partner bank' \
    env CHECK_ODB="$inputs/bank1_mirrored.odb" CHECK_SYNTH_ODB="$synth_odb" RESULTS_DIR="$work/reports" \
    "${openroad[@]}" scripts/check_floorplan.tcl
fi
# One scan flop's SE taken off the scan enable tree onto a net of its own, driven by nothing.
if ! missing edit_scan_enable "$placed_odb"; then
  cat > "$inputs/edit_scan_enable.tcl" << 'EOF'
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set se [$inst findITerm SE]
  $se disconnect
  $se connect [odb::dbNet_create $block selftest_loose_se]
  write_db $::env(LOOSE_SE_ODB)
  puts "edit: SE of [$inst getName] on selftest_loose_se"
  exit 0
}
puts "edit: no scan flop"
exit 1
EOF
  SOURCE_ODB=$placed_odb LOOSE_SE_ODB=$inputs/loose_se.odb \
    "${openroad[@]}" "$inputs/edit_scan_enable.tcl" > "$logs/edit_scan_enable.log" 2>&1
fi
if ! missing check_floorplan_scan_enable "$placed_odb" "$synth_odb" "$inputs/loose_se.odb"; then
  expect_fail check_floorplan_scan_enable '^check_floorplan: [0-9]+ failures' '^FAIL: SE of every scan flop reaches scan_en' \
    env CHECK_ODB="$inputs/loose_se.odb" CHECK_SYNTH_ODB="$synth_odb" RESULTS_DIR="$work/reports" \
    "${openroad[@]}" scripts/check_floorplan.tcl
fi
if ! missing check_floorplan_chains "$placed_odb" "$synth_odb"; then
  expect_fail check_floorplan_chains '^check_floorplan: [0-9]+ failures' '^FAIL: scan chains stitched' \
    env CHECK_ODB="$placed_odb" CHECK_SYNTH_ODB="$synth_odb" CHECK_CHAINS=1 RESULTS_DIR="$work/reports" \
    "${openroad[@]}" scripts/check_floorplan.tcl
fi
if ! missing ci_checks_overlap "$placed_odb" "$inputs/bank1_overlap.odb"; then
  expect_fail ci_checks_overlap '^ci_checks \(flow\): [0-9]+ failures' '^FAIL: .*overlaps' \
    env CHECK_MODE=flow CHECK_ODB="$inputs/bank1_overlap.odb" RESULTS_DIR="$work/reports" \
    SHAD_RROI_SDC_DIR="$PWD/flow/constraints" "${openroad[@]}" flow/scripts/ci_checks.tcl
fi

# HAND-OFF VIEWS
# One copy of the views has crop_tvalid turned into an input in the abstract, another a cut-off SS Liberty,
# a third the SS Liberty as write_timing_model gave it, without the block's OCV and driver losses.
views=${SELFTEST_VIEWS:-build/views}
signoff_out=${SELFTEST_SIGNOFF:-build/signoff/shad_rroi}
final_results=${SELFTEST_FINAL_RESULTS:-build/flow/results/asap7/shad_rroi/final}
views_files=("$views/shad_rroi.lef" "$views"/shad_rroi_{SS,TT,FF}.lib "$views"/logs/insertion_{SS,TT,FF}.txt
  "$views/logs/shad_rroi_SS_raw.lib" "$signoff_out/report.json" "$final_results/6_final.odb")
views_check=(python3 scripts/check_views.py --signoff "$signoff_out" --layout "$final_results/6_final.odb" --threads "$threads")
if ! missing check_views "${views_files[@]}"; then
  for copy in views_direction views_cut views_nominal; do
    mkdir -p "$inputs/$copy/logs"
    cp "$views/shad_rroi.lef" "$views"/shad_rroi_{SS,TT,FF}.lib "$inputs/$copy/"
    cp "$views"/logs/insertion_{SS,TT,FF}.txt "$inputs/$copy/logs/"
  done
  sed -i '/^  PIN crop_tvalid$/,/^  END crop_tvalid$/s/DIRECTION OUTPUT/DIRECTION INPUT/' "$inputs/views_direction/shad_rroi.lef"
  head -n 500 "$views/shad_rroi_SS.lib" > "$inputs/views_cut/shad_rroi_SS.lib"
  python3 flow/scripts/model_supplies.py "$views/logs/shad_rroi_SS_raw.lib" "$inputs/views_nominal/shad_rroi_SS.lib"
  expect_fail check_views_direction '^check_views: FAIL, [0-9]+ problems' \
    '^check_views: FAIL pin directions as in the RTL \(1 differ: crop_tvalid\)' \
    "${views_check[@]}" --views "$inputs/views_direction"
  expect_fail check_views_cut '^check_views: FAIL cannot run: .*shad_rroi_SS\.lib: [0-9]+ groups left open' '' \
    "${views_check[@]}" --views "$inputs/views_cut"
  expect_fail check_views_nominal '^check_views: FAIL, [0-9]+ problems' \
    '^check_views: FAIL SS [a-z]+ input .*off by \+' \
    "${views_check[@]}" --views "$inputs/views_nominal"
fi

# RESULT
if [ $misses -gt 0 ]; then
  echo "selftest: FAIL, $misses cases did not fail as expected or could not run"
  exit 1
fi
echo "selftest: PASS, every check failed on its bad input"
