#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${IOU_TRIAL_DIR:-$root/build/iou/trial}
kit=$FLOW_HOME/platforms/asap7/lib/NLDM
export TMPDIR=${TMPDIR:-/tmp}
mkdir -p "$work/lib"

# LIBRARIES
for group in AO OA SIMPLE; do
  [ -f "$work/lib/$group.lib" ] || zcat "$kit/asap7sc7p5t_${group}_LVT_SS_nldm_211120.lib.gz" > "$work/lib/$group.lib"
done
[ -f "$work/lib/INVBUF.lib" ] || zcat "$kit/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz" > "$work/lib/INVBUF.lib"
[ -f "$work/lib/SEQ.lib" ] || cp "$kit/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" "$work/lib/SEQ.lib"
libs="$work/lib/SIMPLE.lib $work/lib/AO.lib $work/lib/OA.lib $work/lib/INVBUF.lib $work/lib/SEQ.lib"
dont_use="-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*"

# SYNTHESIS
cat > "$work/speed.abc" <<ABC
&get -n
&st
&dch
&nf
&put
topo
stime -c
upsize -c
dnsize -c
ABC

cat > "$work/synth.ys" <<YOSYS
read_liberty -lib $work/lib/SEQ.lib
read_slang --top iou_unit $root/rtl/shad_rroi_pkg.sv $root/rtl/iou_tables.sv $root/rtl/iou_carry_save.sv $root/rtl/iou_booth_tree.sv $root/rtl/iou_unit.sv $root/rtl/clock_gate.sv
hierarchy -top iou_unit
synth -top iou_unit -flatten -noabc -nordff -extra-map +/choices/han-carlson.v
dfflegalize -cell \$_DFF_P_ 01
rename -wire -suffix _reg t:\$_DFF_P_
dfflibmap -liberty $work/lib/SEQ.lib $dont_use -dont_use DFFHQx4*
abc -script $work/speed.abc $(for lib in $libs; do printf -- '-liberty %s ' "$lib"; done) $dont_use
opt_clean -purge
tee -o $work/cells.txt stat
write_verilog -noattr -noexpr $work/iou_unit.v
YOSYS
yosys -q -l "$work/synth.log" "$work/synth.ys" > /dev/null 2>&1

# FANOUT BUFFERING
# A rough placement only lets the resizer buffer the high-fanout selects;
# timing below still uses ideal wires.
lef=$FLOW_HOME/platforms/asap7/lef
cat > "$work/buffer.tcl" <<OPENROAD
read_lef $lef/asap7_tech_1x_201209.lef
read_lef $lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach lib {$libs} { read_liberty \$lib }
read_verilog $work/iou_unit.v
link_design iou_unit
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}]
create_clock -name clk -period 1000 [get_ports clk]
set_max_fanout 12 [current_design]
initialize_floorplan -utilization 50 -aspect_ratio 1 -core_space 2 -site asap7sc7p5t
source $FLOW_HOME/platforms/asap7/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
global_placement -density 0.6
source $FLOW_HOME/platforms/asap7/setRC.tcl
estimate_parasitics -placement
repair_design
write_verilog $work/iou_unit_buffered.v
OPENROAD
openroad -no_init -exit "$work/buffer.tcl" > "$work/buffer.log" 2>&1

# TIMING
cat > "$work/timing.tcl" <<STA
foreach lib {$libs} { read_liberty \$lib }
read_verilog $work/iou_unit_buffered.v
link_design iou_unit

create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 100 -clock clk [get_ports {pair_valid pair_tag* cand_box* threshold* rst_n scan_en}]
set_input_delay 250 -clock clk [get_ports kept_box*]
set_output_delay 0 -clock clk [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [delete_from_list [all_inputs] [get_ports clk]]
set_load 2 [all_outputs]

puts "stage arrival_ps slack_ps endpoints"
for {set stage 0} {\$stage <= 21} {incr stage} {
  set name [format "s%02d_*" \$stage]
  set pins [get_pins -quiet -of_objects [get_cells -quiet \$name] -filter "direction == input && name == D"]
  if {\$stage == 0} { set pins [get_pins -quiet -of_objects [get_cells -quiet {stage_valid* stage_tag* rst_n_q*}] -filter "name == D"] }
  if {[llength \$pins] == 0} { continue }
  set path [lindex [find_timing_paths -to \$pins -path_delay max -group_path_count 1] 0]
  set arrival [get_property [lindex [get_property \$path points] end] arrival]
  puts [format "%2d %6.0f %6.0f %5d" \$stage \$arrival [get_property \$path slack] [llength \$pins]]
}
report_checks -path_delay max -group_path_count 3 -format end
report_tns
report_wns
STA
sta -no_init -exit "$work/timing.tcl" > "$work/timing.rpt" 2>&1
grep -E "cells$" "$work/cells.txt"
grep -E "RSZ-0038" "$work/buffer.log" || true
grep -E "^ *[0-9]+ +-?[0-9]+ +-?[0-9]+ +[0-9]+$|^stage|^wns|^tns" "$work/timing.rpt"
