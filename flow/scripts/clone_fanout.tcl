if {[info exists ::env(CLONE_ODB)]} {
  foreach name {LIBS SDC RC_TCL} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      utl::error FLW 971 "CLONE_ODB needs $name as well."
    }
  }
  foreach lib $::env(LIBS) { read_liberty $lib }
  read_db $::env(CLONE_ODB)
  read_sdc $::env(SDC)
  source $::env(RC_TCL)
}
set block [ord::get_db_block]
if {$block eq "NULL"} { utl::error FLW 970 "No database loaded: run as a flow hook or set CLONE_ODB." }
if {[llength [get_clocks -quiet *]] == 0} { utl::error FLW 972 "No clocks defined: the SDC is missing." }

set limit [expr {[info exists ::env(FANOUT_LIMIT)] ? $::env(FANOUT_LIMIT) : 24}]
if {![string is integer -strict $limit] || $limit < 2} { utl::error FLW 974 "FANOUT_LIMIT $limit is not a count of 2 or more." }

# CLOCK NETS
set clock_nets {}
foreach net [sta::find_all_clk_nets] { dict set clock_nets [$net getName] 1 }

# HELD REGISTERS
# Synchronizer stages are found as scan_stitch.tcl finds them; reset registers by name, as
# scripts/register_fanout.tcl lists them.
set prefixes {}
foreach modinst [$block getModInsts] {
  if {[regexp {^(sync_2ff|reset_sync)(\$|$)} [[$modinst getMaster] getName]]} {
    lappend prefixes [string map {. /} [$modinst getHierarchicalName]]
  }
}
set registers 0
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]]} continue
  incr registers
  if {[regexp {^(.+)[/.]stage1(\$|_reg|$)} [$inst getName] -> prefix]} { lappend prefixes [string map {. /} $prefix] }
}
if {$registers == 0} { utl::error FLW 973 "No registers in the block." }
set prefixes [lsort -unique $prefixes]

set held {}
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]]} continue
  set path [string map {. /} [$inst getName]]
  foreach prefix $prefixes {
    if {[string first $prefix/ $path] == 0 && [string first / [string range $path [string length $prefix/] end]] < 0} {
      dict set held [$inst getName] "synchronizer stage"
    }
  }
  if {![dict exists $held [$inst getName]] && [regexp {rst_n_q|reset} [$inst getName]]} {
    dict set held [$inst getName] "reset register"
  }
}

# Loads on every register output that is not a clock net: input pins and ports, as register_fanout.tcl counts them.
proc register_outputs {block clock_nets} {
  set outputs {}
  foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [dict exists $clock_nets [$net getName]]} continue
      set loads [llength [$net getBTerms]]
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} { incr loads }
      }
      lappend outputs [list $inst $iterm $net $loads]
    }
  }
  return $outputs
}

# Cut a list of {iterm slack x y} loads into parts of near equal size, halving along the wider side each time.
proc split_by_place {loads parts} {
  if {$parts == 1} { return [list $loads] }
  set xs [lmap load $loads { lindex $load 2 }]
  set ys [lmap load $loads { lindex $load 3 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 2 : 3}] $loads]
  set half [expr {$parts / 2}]
  set cut [expr {[llength $loads] * $half / $parts}]
  return [concat [split_by_place [lrange $sorted 0 $cut-1] $half] \
    [split_by_place [lrange $sorted $cut end] [expr {$parts - $half}]]]
}

# OVER THE LIMIT
set over {}
foreach output [register_outputs $block $clock_nets] {
  lassign $output inst iterm net loads
  if {$loads <= $limit} continue
  if {[dict exists $held [$inst getName]]} {
    utl::warn FLW 975 "[dict get $held [$inst getName]] [$inst getName] drives $loads loads, over $limit, and is not cloned."
  } else {
    lappend over $output
  }
}
set over_count [llength $over]

# CLONES
# The original keeps the ports and the loads with the least setup slack, so that the critical paths
# keep their placed driver and only lose load. The rest go by position to clones, each placed at the
# middle of its loads. A clone's D input adds a load to the net that feeds it, which can push that
# net over the limit, so the survey runs again, four times at most.
set clones 0
set cloned {}
set pass 0
while {[llength $over] && [incr pass] <= 4} {
  estimate_parasitics -placement
  set plans {}
  foreach output $over {
    lassign $output inst iterm net loads
    set si [$inst findITerm SI]

    # The own SI, or the repair buffer that feeds it, stays with the original for scan_stitch.tcl.
    set scan_load NULL
    if {$si ne "NULL"} {
      set load $si
      set hop [$si getNet]
      while {$hop ne "NULL"} {
        if {$hop eq $net} { set scan_load $load; break }
        set driver NULL
        foreach candidate [$hop getITerms] {
          if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        set load [[$driver getInst] findITerm A]
        set hop [$load getNet]
      }
    }

    set kept [expr {[llength [$net getBTerms]] + ($scan_load ne "NULL")}]
    set movable {}
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || $load eq $scan_load} continue
      set pin [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      set slack 1e30
      if {$pin ne "NULL" && $pin ne ""} {
        set value [get_property $pin slack_max]
        if {[string is double -strict $value]} { set slack $value }
      }
      set box [[$load getInst] getBBox]
      lappend movable [list $load $slack [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }

    # A clone's own SI sits on its output net and takes one place.
    set room [expr {$limit - ($si ne "NULL")}]
    set original_room [expr {max(0, $limit - $kept)}]
    set copies 0
    while {$original_room + $copies * $room < [llength $movable]} { incr copies }
    if {$copies == 0} continue
    set share [expr {int(ceil(($kept + [llength $movable] + $copies * ($si ne "NULL")) / double($copies + 1)))}]
    set take [expr {min($original_room, max(0, $share - $kept))}]
    set movable [lsort -real -index 1 $movable]
    lappend plans [list $inst $net $loads [split_by_place [lrange $movable $take end] $copies]]
  }

  foreach plan $plans {
    lassign $plan inst net loads groups
    set k 0
    foreach group $groups {
      while {[$block findInst "[$inst getName]_clone[incr k]"] ne "NULL" || [$block findNet "[$net getName]_clone$k"] ne "NULL"} {}
      set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_clone$k"]
      set clone_net [odb::dbNet_create $block "[$net getName]_clone$k"]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} continue
        if {[$iterm getNet] eq $net} {
          [$clone findITerm $pin] connect $clone_net
        } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$clone findITerm $pin] connect [$iterm getNet]
        }
      }
      if {[$clone findITerm SI] ne "NULL"} { [$clone findITerm SI] connect $clone_net }

      set xs {}
      set ys {}
      foreach load $group {
        lassign $load iterm slack x y
        $iterm disconnect
        $iterm connect $clone_net
        lappend xs $x
        lappend ys $y
      }
      set box [$clone getBBox]
      $clone setOrient [$inst getOrient]
      $clone setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs])) - [$box getDX] / 2}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys])) - [$box getDY] / 2}]
      $clone setPlacementStatus PLACED
      incr clones
    }
    if {[dict exists $cloned [$inst getName]]} {
      dict set cloned [$inst getName] 1 [expr {[dict get $cloned [$inst getName] 1] + [llength $groups]}]
    } else {
      dict set cloned [$inst getName] [list $loads [expr {[llength $groups] + 1}]]
    }
  }

  set over {}
  foreach output [register_outputs $block $clock_nets] {
    lassign $output inst iterm net loads
    if {$loads > $limit && ![dict exists $held [$inst getName]]} { lappend over $output }
  }
}

# LEGALIZE
if {$clones} {
  detailed_placement
  global_connect
}

# REPORT
dict for {name entry} $cloned {
  utl::info FLW 976 "$name: [lindex $entry 0] loads before, [lindex $entry 1] copies."
}
set largest 0
foreach output [register_outputs $block $clock_nets] {
  lassign $output inst iterm net loads
  if {![dict exists $held [$inst getName]]} { set largest [expr {max($largest, $loads)}] }
}
utl::info FLW 977 "$over_count registers over $limit loads, $clones clones added, largest fanout after $largest."
if {[llength $over]} {
  utl::error FLW 978 "[llength $over] registers still drive more than $limit loads, among them\
 [join [lmap output [lrange $over 0 4] { format "%s (%d)" [[lindex $output 0] getName] [lindex $output 3] }] {, }]."
}

if {[info exists ::env(CLONE_OUTPUT)]} { write_db $::env(CLONE_OUTPUT) }
