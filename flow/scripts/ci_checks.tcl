set results $::env(RESULTS_DIR)
set design [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$results/3_3_place_gp.odb"}]
if {[info exists ::env(CHECK_MODE)] && $::env(CHECK_MODE) eq "grid"} { set design $results/2_floorplan.odb }
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

# LIBRARIES
set platform /opt/orfs/flow/platforms/asap7
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] { read_liberty $lib }
}
foreach macro {fakeram_256x64 fakeram7_128x64} { read_liberty $platform/lib/NLDM/$macro.lib }
read_db $design
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS
# Every object query must match: a strict copy of each getter records the ones that come back empty.
set getters {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
namespace eval ::strict {}
foreach getter $getters {
  rename $getter ::strict::$getter
  proc $getter {args} [string map [list GETTER $getter] {
    set found [::strict::GETTER {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} { fail "$::sdc_file: GETTER $args matches nothing" }
    return $found
  }]
}

set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "flow"}]
set sdc_file $::env(SHAD_RROI_SDC_DIR)/shad_rroi_[expr {$mode eq "grid" ? "flow" : $mode}].sdc
read_sdc $sdc_file
foreach getter $getters {
  rename $getter {}
  rename ::strict::$getter $getter
}

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so in shift every gated register would
# count as unclocked. Releasing SE on the gates alone restores their clocks for this check.
if {$mode eq "shift"} {
  set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] -filter "name == SE"]
  if {[llength $gate_enables]} { set_case_analysis 0 $gate_enables }
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set report [string trim [join [lsearch -all -inline -not [split [sta::redirect_string_end] "\n"] {*STA-1521*}] "\n"]]
if {$report ne ""} {
  puts $report
  fail "$mode: check_setup reports unclocked registers, unconstrained endpoints, loops or clock conflicts"
}

# MACROS
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    fail "$name is off the site and row grid"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { fail "$name is off the manufacturing grid" }
  if {[$inst getOrient] ni {R0 MY MX R180}} { fail "$name has orientation [$inst getOrient]" }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} { incr unconnected }
  }
}
if {$unconnected} { fail "$unconnected supply pins are unconnected or on the wrong net" }

# Grid connectivity is judged on the floorplan, where every fixed cell already sits on its rails.
if {$mode eq "grid"} {
  # The platform gives M8 and M9 no resistance, which stops the grid analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
  foreach net {VDD VSS} {
    if {[catch { check_power_grid -net $net -error_file $results/grid_$net.rpt } message]} {
      fail "$net grid: $message"
    }
  }
}

if {[llength $failures]} {
  puts "ci_checks ($mode): [llength $failures] failures"
  exit 1
}
puts "ci_checks ($mode): clean"
