# POST_CTS_TCL: after the tree (the flow runs with SKIP_CTS_REPAIR_TIMING = 1).
#   1. Each SRAM clock pin is hung on the leaf net of the register tree whose driver is nearest to
#      it, below the net that it was on before the tree (cts_pre.tcl). Leaf buffers far from their
#      registers move beside them, and registers hung on a trunk net get a leaf buffer of their own.
#   2. Early groups of registers are delayed to the latest group's arrival (clock_balance.tcl).
#   3. Scan chains are stitched on the built tree, by clock leaf (scan_stitch.tcl).
#   4. The SDC is sourced again with ::clock_tree_built set, so that the port budgets count from the
#      built tree's mean arrival.
#   5. Scan data pins short of hold get buffers in front of SI (scan_hold.tcl), then timing is repaired,
#      setup and hold at both corners.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM CLOCKS ON THE REGISTER TREE
# Leaf nets below a net: follow buffer and inverter outputs down the tree; a net that drives flops is
# a leaf (a net that drives only clock gates is not).
proc shad_rroi_leaf_nets {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set other 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
        }
      } elseif {[regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]]} {
        set other 1
      }
    }
    if {$other} { lappend leaves $net }
  }
  return $leaves
}

proc shad_rroi_driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return {}
}

if {![info exists ::shad_rroi_sram_clocks] || [llength $::shad_rroi_sram_clocks] != 10} {
  utl::error FLW 960 "The SRAM clock pins that cts_pre.tcl took off are not known."
}
set index 0
foreach entry $::shad_rroi_sram_clocks {
  lassign $entry inst_name net_name
  set suffix $index
  incr index
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { utl::error FLW 961 "Clock net $net_name of $inst_name is gone after the tree." }
  set pin_box [[$inst findITerm clk] getBBox]
  set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best NULL
  set best_distance 0
  foreach leaf [shad_rroi_leaf_nets $net] {
    set xy [shad_rroi_driver_xy $leaf]
    if {$xy eq {}} continue
    set distance [expr {abs([lindex $xy 0] - $px) + abs([lindex $xy 1] - $py)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} { utl::error FLW 962 "No leaf net of the tree below $net_name for $inst_name." }
  # A buffer of the leaf driver's own master, fed from the leaf driver's input, drives the SRAM alone,
  # so that the macro sits at the depth of the registers without loading their leaf net.
  set driver NULL
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "NULL"} {
    [$inst findITerm clk] connect $best
    utl::info FLW 963 [format "%s/clk on net %s, driven from the port." $inst_name [$best getName]]
    continue
  }
  set parent [[$driver findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$driver getMaster] "sram_clkbuf_$suffix"]
  set sram_net [odb::dbNet_create $block "sram_clk_$suffix"]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $sram_net
  [$inst findITerm clk] connect $sram_net
  set box [$driver getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  utl::info FLW 963 [format "%s/clk on %s beside %s (leaf net %s, %.1f um from the pin), fed from %s." \
    $inst_name [$buffer getName] [$driver getName] [$best getName] [expr {$best_distance / double($dbu)}] [$parent getName]]
}

# LEAF DRIVERS BESIDE THEIR REGISTERS
# The tree builder leaves a leaf buffer at its topology point, which can lie across a macro from the
# registers it drives. One u_arbiter/c_clk leaf stood 57 um from its ten registers, on the far side of
# the west u_tile SRAM column, and their clock pins reached 153 ps of slew at TT after routing. A leaf
# buffer more than 10 um from the centre of its registers moves there, with the tree's dummy loads.
set leaf_moves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set xs {}
  set ys {}
  set dummies {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[string match clkload* [$load getName]]} { lappend dummies $load ; continue }
    if {![regexp {^(DFF|SDF|ASYNC_DFF)} [[$load getMaster] getName]]} { set leaf 0 ; break }
    set box [$load getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {!$leaf || [llength $xs] == 0} continue
  set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set box [$inst getBBox]
  set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $cx) + abs(([$box yMin] + [$box yMax]) / 2 - $cy)) / double($dbu)}]
  if {$distance <= 10.0} continue
  foreach cell [list $inst {*}$dummies] {
    set cell_box [$cell getBBox]
    $cell setLocation [expr {$cx - [$cell_box getDX] / 2}] [expr {$cy - [$cell_box getDY] / 2}]
  }
  lappend leaf_moves [format "%s (%d registers, %.1f um)" [$inst getName] [llength $xs] $distance]
}
utl::info FLW 964 "Moved [llength $leaf_moves] leaf clock buffers beside their registers: [join $leaf_moves {; }]."

# REGISTERS ON TRUNK NETS
# The tree builder can hang a register on a net that also drives buffers or clock gates further down the
# tree. Such a net spans its subtree, and the balancing chains below add their inputs to it: in the
# release run u_iou/stage_valid[6] stood on clknet_2_1_0_clk_regs, whose BUFx8 also drove ten balancing
# buffers over 112 x 44 um, and its clock pin reached 87.2 ps of slew at TT. The registers of each such
# net get a leaf buffer of their own at their centre; balancing then treats that leaf as a group.
set trunk_leaves {}
set trunk_index 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "NULL" || ![regexp {^(BUF|ICG)} [[$driver getMaster] getName]]} continue
  set registers {}
  set branches 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[string match clkload* [$load getName]]} continue
    set master [[$load getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(DFF|SDF|ASYNC_DFF)} $master] && $pin eq "CLK"} {
      lappend registers $iterm
    } elseif {([regexp {^(BUF|INV)} $master] && $pin eq "A") || ([regexp {^ICG} $master] && $pin eq "CLK")} {
      incr branches
    }
  }
  # A net with no register clock pin is no clock net; data nets driven by buffers are left alone.
  set clock_pins [llength $registers]
  if {!$clock_pins || !$branches} continue
  set xs {}
  set ys {}
  foreach iterm $registers {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set master [[ord::get_db] findMaster [expr {[llength $registers] > 4 ? "BUFx12_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]]
  set buffer [odb::dbInst_create $block $master "clkbuf_trunk_$trunk_index"]
  set leaf_net [odb::dbNet_create $block "clknet_trunk_$trunk_index"]
  incr trunk_index
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $leaf_net
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $leaf_net
  }
  set box [$buffer getBBox]
  $buffer setLocation [expr {$cx - [$box getDX] / 2}] [expr {$cy - [$box getDY] / 2}]
  $buffer setPlacementStatus PLACED
  lappend trunk_leaves [format "%s on %s (%d registers)" [$buffer getName] [$net getName] [llength $registers]]
}
utl::info FLW 965 "Gave [llength $trunk_leaves] groups of registers on trunk clock nets a leaf buffer: [join $trunk_leaves {; }]."
detailed_placement

# LATENCY BALANCING
# SDC_FILE is unset in this stage, so the path comes from the project's own variable.
set ::clock_tree_built 1
source [file join $::env(SHAD_RROI_SDC_DIR) shad_rroi_flow.sdc]
set_propagated_clock [all_clocks]
source [file join $::env(SHAD_RROI_SCRIPTS) clock_balance.tcl]

# SCAN CHAINS
source [file join $::env(SHAD_RROI_SCRIPTS) scan_stitch.tcl]

# CONSTRAINTS ON THE BALANCED TREE
# Read again, because the port budgets count from the mean arrival, which the balancing moved.
source [file join $::env(SHAD_RROI_SDC_DIR) shad_rroi_flow.sdc]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
orfs_write_db $::env(RESULTS_DIR)/4_1_pre_repair.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_1_pre_repair.sdc
if {[info exists ::env(SHAD_RROI_TREE_ONLY)] && $::env(SHAD_RROI_TREE_ONLY)} { return }

# REPAIR
source [file join $::env(SHAD_RROI_SCRIPTS) scan_hold.tcl]
repair_timing_helper
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
