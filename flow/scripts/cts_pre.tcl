# PRE_CTS_TCL: the steps between the repaired placement and the clock tree.
#   0. Registers with more than 24 loads cloned (clone_fanout.tcl).
#   1. Scan chains stitched by placement (scan_stitch.tcl).
#   2. Each clock gate moved to the middle of the registers it clocks, then legalized, so that the
#      tree sees gate and registers as one cluster.
#   3. The SRAM clock pins taken off the clock nets, so that the tree builder does not put the ten
#      macros on a tree of their own; cts_post.tcl hangs them on the register tree.
# ORFS sources hooks inside a procedure: what cts_post.tcl reads is kept in ::shad_rroi.

source [file join $::env(SHAD_RROI_SCRIPTS) clone_fanout.tcl]
source [file join $::env(SHAD_RROI_SCRIPTS) scan_stitch.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK GATES BESIDE THEIR REGISTERS
set ::shad_rroi_gates {}
set gates 0
set before 0.0
set after 0.0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gclk [[$inst findITerm GCLK] getNet]
  if {$gclk eq "NULL"} { utl::error FLW 950 "Clock gate [$inst getName] drives no net." }
  set xs {}
  set ys {}
  foreach iterm [$gclk getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] == 0} { utl::error FLW 951 "Clock gate [$inst getName] clocks nothing." }
  set cx [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set cy [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  set box [$inst getBBox]
  set gx [expr {([$box xMin] + [$box xMax]) / 2}]
  set gy [expr {([$box yMin] + [$box yMax]) / 2}]
  set before [expr {$before + (abs($gx - $cx) + abs($gy - $cy)) / double($dbu)}]
  $inst setLocation [expr {$cx - [$box getDX] / 2}] [expr {$cy - [$box getDY] / 2}]
  lappend ::shad_rroi_gates [list $inst $cx $cy]
  incr gates
}
if {$gates == 0} { utl::error FLW 952 "No clock gates found." }
detailed_placement
foreach entry $::shad_rroi_gates {
  lassign $entry inst cx cy
  set box [$inst getBBox]
  set after [expr {$after + (abs(([$box xMin] + [$box xMax]) / 2 - $cx) + abs(([$box yMin] + [$box yMax]) / 2 - $cy)) / double($dbu)}]
}
utl::info FLW 953 [format "Moved %d clock gates to the middle of their registers: mean distance %.1f um before, %.1f um after legalizing." \
  $gates [expr {$before / $gates}] [expr {$after / $gates}]]

# SRAM CLOCK PINS OFF THE TREE
set ::shad_rroi_sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL"} { utl::error FLW 954 "Macro [$inst getName] has no clk pin." }
  set net [$iterm getNet]
  if {$net eq "NULL"} { utl::error FLW 955 "Macro [$inst getName] has an unconnected clk pin." }
  lappend ::shad_rroi_sram_clocks [list [$inst getName] [$net getName]]
  $iterm disconnect
}
if {[llength $::shad_rroi_sram_clocks] != 10} {
  utl::error FLW 956 "Found [llength $::shad_rroi_sram_clocks] macros, the plan has ten."
}
utl::info FLW 957 "Took the clk pins of [llength $::shad_rroi_sram_clocks] SRAMs off nets\
 [lsort -unique [lmap entry $::shad_rroi_sram_clocks {lindex $entry 1}]] for the tree build."
