source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set ::clock_tree_built 1
source [file join $::env(SHAD_RROI_SDC_DIR) shad_rroi_flow.sdc]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set output $::env(ECO_RESULTS)
file mkdir $output

# EXTRACTION
# Extraction drops the router's patches, and a detailed route after it found a million violations in
# the first try. It therefore runs in a session of its own that writes no database, and the repair
# session reads its SPEF.
set spef $output/5_route_extracted.spef
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "repair"}]
if {$step eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}
read_spef $spef

# SRAM INPUT HOLD
# In the release run the fourth form of this stage repaired hold to its 10 ps margin, and the reroute
# from the guides moved one SRAM write-data pin (u_kept/ram[0] wd_in[51], FF) by 11.6 ps to -1.6 ps in
# the extraction for sign-off. Hold checks at the SRAM clock pins therefore carry 15 ps more hold
# uncertainty in this session (25 ps against the SDC's 10 ps), so that their repair keeps 25 ps. The
# SDC for sign-off is unchanged.
set sram_clock_pins {}
foreach cell [get_cells -filter "ref_name =~ fakeram*"] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "clk"} { lappend sram_clock_pins $pin }
  }
}
if {[llength $sram_clock_pins] != 10} {
  utl::error FLW 985 "Found [llength $sram_clock_pins] SRAM clock pins, expected 10."
}
# An uncertainty set on a pin replaces the clock's at that pin for both checks, so the setup uncertainty
# of clk (30 ps, as in the functional SDC) is set there too. With the hold figure alone, the second
# release run's repair timed the SRAM inputs with no setup uncertainty: it read 27.5 ps of setup on
# u_kept/ram[0] addr_in[3], put two hold buffers on that path, and sign-off read -2.5 ps there.
set_clock_uncertainty -setup 30 $sram_clock_pins
set_clock_uncertainty -hold 25 $sram_clock_pins
utl::info FLW 986 "Hold uncertainty 25 ps and setup uncertainty 30 ps at the clock pins of the 10 SRAM macros."

proc shad_rroi_state {} {
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  utl::info FLW 980 [format "Slew violations %d, capacitance violations %d, worst setup %.1f ps, worst hold %.1f ps." \
    $slew $capacitance [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
  return [list $slew $capacitance $setup $hold]
}

# CLOCK LEAVES OF TRUNK GROUPS
# The clock stage gives the registers that the tree builder hung on a trunk net one leaf buffer a net
# (clkbuf_trunk_*, cts_post.tcl), at their centre, however far apart they lie, and a register some 80 um
# from such a buffer sees more clock slew at TT than sign-off's 60 ps. Here the registers of each such net
# are grouped, a register joining a group when it lies within 25 um (Manhattan, centre to centre) of one
# of its members. The trunk leaf buffer keeps the largest group (on a tie, the one nearest to it) and
# stands at its centre when that lies more than 10 um away; every other group gets a buffer of the same
# master at its own centre, fed from the trunk leaf buffer's input net, so that its registers keep the
# leaf's depth in the tree. The new and moved buffers are legalized with the repair's cells below.
proc shad_rroi_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set dbu [$block getDbUnitsPerMicron]
set leaf_link [expr {25.0 * $dbu}]
set leaf_changed {}
set leaf_notes {}
foreach buffer [$block getInsts] {
  if {![regexp {^clkbuf_trunk_[0-9]+$} [$buffer getName]]} continue
  set net [[$buffer findITerm Y] getNet]
  set parent [[$buffer findITerm A] getNet]
  if {$net eq "NULL" || $parent eq "NULL"} {
    utl::error FLW 987 "Trunk leaf buffer [$buffer getName] has an unconnected input or output."
  }
  set left {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend left $iterm }
  }
  set groups {}
  while {[llength $left]} {
    set group [list [lindex $left 0]]
    set left [lrange $left 1 end]
    set grown 1
    while {$grown} {
      set grown 0
      set rest {}
      foreach candidate $left {
        lassign [shad_rroi_centre [$candidate getInst]] x y
        set near 0
        foreach member $group {
          lassign [shad_rroi_centre [$member getInst]] mx my
          if {abs($x - $mx) + abs($y - $my) <= $leaf_link} { set near 1 ; break }
        }
        if {$near} { lappend group $candidate ; set grown 1 } else { lappend rest $candidate }
      }
      set left $rest
    }
    lappend groups $group
  }
  # Largest group first, then the nearest to the buffer.
  lassign [shad_rroi_centre $buffer] bx by
  set ranked {}
  foreach group $groups {
    set xs {}
    set ys {}
    foreach iterm $group {
      lassign [shad_rroi_centre [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
    set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lappend ranked [list [expr {-[llength $group]}] [expr {abs($cx - $bx) + abs($cy - $by)}] $cx $cy $group]
  }
  set ranked [lsort -real -index 1 $ranked]
  set ranked [lsort -integer -index 0 $ranked]
  set index 0
  foreach entry $ranked {
    lassign $entry size distance cx cy group
    if {$index == 0} {
      set target $buffer
      if {$distance <= 10.0 * $dbu} { incr index ; continue }
      lappend leaf_notes [format "%s moved %.1f um to the centre of its %d register(s)" [$buffer getName] [expr {$distance / $dbu}] [llength $group]]
    } else {
      set target [odb::dbInst_create $block [$buffer getMaster] "[$buffer getName]_$index"]
      set leaf_net [odb::dbNet_create $block "[$net getName]_$index"]
      $leaf_net setSigType CLOCK
      [$target findITerm A] connect $parent
      [$target findITerm Y] connect $leaf_net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $leaf_net
      }
      lappend leaf_notes [format "%s on %s for %d register(s) %.1f um from %s (%s)" [$target getName] [$parent getName] \
        [llength $group] [expr {$distance / $dbu}] [$buffer getName] \
        [join [lmap iterm $group { [$iterm getInst] getName }] {, }]]
    }
    set box [$target getBBox]
    $target setLocation [expr {round($cx - [$box getDX] / 2.0)}] [expr {round($cy - [$box getDY] / 2.0)}]
    $target setPlacementStatus PLACED
    lappend leaf_changed $target
    incr index
  }
}
utl::info FLW 988 "Trunk leaf groups: [llength $leaf_changed] leaf buffers added or moved: [join $leaf_notes {; }]."

lassign [shad_rroi_state] slew capacitance setup hold
report_check_types -max_slew -max_capacitance -violators

# NOTHING TO DO
if {[llength $leaf_changed] == 0 && $slew == 0 && $capacitance == 0 && $setup >= 0 && $hold >= 0} {
  utl::info FLW 981 "No violations on the extracted layout: the routed database passes unchanged."
  file copy -force $::env(RESULTS_DIR)/5_route.odb $output/5_route.odb
  file copy -force $::env(RESULTS_DIR)/5_route.sdc $output/5_route.sdc
  exit
}

# REPAIR
# Every cell that stands before the repair is locked during legalization, so that only new and resized
# cells move and the routing of the rest stays valid.
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [$inst getMaster] }

# The stock stages set the dont-use list themselves; load_design does not. Without it the first run of
# this stage buffered a decoder net with HB1xp67, whose 166 ps after routing cost the path 75 ps.
set_dont_use $::env(DONT_USE_CELLS)

# A tie cell far from its load. When the clock stage folded a constant inverter into a tie cell, the tie
# kept the inverter's place, and with a single load it was not moved beside it: one TIEHI stood 195 um
# from its load (465 ps of slew at u_iou/u_area/u_reduce/_4210_/C). Repair skips constant nets, so each
# such tie moves beside its load here.
set moved {}
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set loads {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach load [$net getITerms] { if {[$load isInputSignal]} { lappend loads $load } }
    if {[llength [$net getBTerms]]} { set loads {} ; break }
  }
  if {[llength $loads] != 1} continue
  set box [[[lindex $loads 0] getInst] getBBox]
  set tie_box [$inst getBBox]
  set distance [expr {(abs([$box xMin] - [$tie_box xMin]) + abs([$box yMin] - [$tie_box yMin])) / double([$block getDbUnitsPerMicron])}]
  if {$distance <= 10.0} continue
  $inst setLocation [$box xMin] [$box yMin]
  lappend moved $inst
}
utl::info FLW 984 "Moved [llength $moved] tie cells that stood more than 10 um from their single load."
lappend moved {*}$leaf_changed

remove_fillers
source $::env(SHAD_RROI_SCRIPTS)/grt_pre.tcl
global_route -start_incremental
if {$slew || $capacitance} { repair_design -slew_margin 10 -cap_margin 10 }
# New nets carry no extracted parasitics until routed, so setup also keeps a margin.
if {$setup < 10e-12} { repair_timing -setup -setup_margin 10 -skip_gate_cloning -skip_buffer_removal }
# Routing again from the guides moves slack by a few picoseconds, so the repair keeps a margin.
# In the release run, with no setup margin here, the hold repair put three buffers (about 92 ps at SS)
# on the input crop_tready for the hold of u_sampler/u_output/valid_q (5.4 ps before the repair), which
# took the port's 70 setup paths from +52.6 ps to -6.4 ps in the flow's extraction and to -4.0 ps at
# sign-off (crop_tdata[52]); sign-off's hold on those paths was then +33.7 ps. The repair adds a buffer
# only where setup, before the buffer, exceeds the setup margin by the hold still missing, so one BUFx2
# (about 30 ps at SS) may still take up to 30 ps of it: the margin is 40 ps. Where setup still ends under
# 10 ps, setup is repaired once more without removing buffers, and the state is reported again.
if {$hold < 10e-12} {
  repair_timing -hold -hold_margin 10 -setup_margin 40
  lassign [shad_rroi_state] slew capacitance setup hold
  if {$setup < 10e-12} {
    repair_timing -setup -setup_margin 10 -skip_gate_cloning -skip_buffer_removal
    shad_rroi_state
  }
}

set changed $moved
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$inst in $moved} continue
  if {[dict exists $masters $name] && [dict get $masters $name] eq [$inst getMaster]} {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# Nets of new and resized cells lose their wires and are routed again.
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
utl::info FLW 982 "[llength $changed] cells added or resized, [dict size $touched] nets to route again."
global_route -end_incremental

# DETAILED ROUTING
# With only the touched nets open, the router stopped in its second pass on DRT-1231 (a pin without an
# access point) at pins of untouched cells beside the new ones. Every signal wire therefore goes, and
# the router works from the updated guides as in the flow's own routing stage.
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
utl::info FLW 983 "Removed the wires of $cleared signal nets for detailed routing from the guides."
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# RESULT
# The SDC that goes on with the database is the flow's: the pin uncertainties of this session go.
unset_clock_uncertainty -setup -hold $sram_clock_pins
orfs_write_db $output/5_route.odb
orfs_write_sdc $output/5_route.sdc
