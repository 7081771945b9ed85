# Latency balancing on the built tree, sourced by cts_post.tcl with clocks propagated and wires estimated.
# The tree builder balances each clock gate's subtree on its own and hangs the gates on a separate tree,
# so gated and free registers arrive up to 150 ps apart. Each clock gate with its subtree, and each leaf
# buffer of the free tree, is one group here; an early group gets a chain of buffers in front of its root
# pin until its mean register arrival is near that of the latest group of its clock.
set block [ord::get_db_block]
set tolerance [expr {[info exists ::env(BALANCE_TOLERANCE_PS)] ? $::env(BALANCE_TOLERANCE_PS) : 8}]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
if {$delay_master eq "NULL"} { utl::error FLW 980 "BUFx4_ASAP7_75t_L is missing from the libraries." }

proc shad_rroi_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# GROUPS
# A sink belongs to the nearest clock gate above it, or else to the buffer that drives it. Every buffer
# and gate further up the sink's path is recorded as an ancestor: a chain there would move other groups
# as well, so such a root is never chained and the groups below it are balanced on their own.
proc shad_rroi_groups {} {
  set groups {}
  set ::shad_rroi_ancestors {}
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set leaf [shad_rroi_driver $net]
    if {$leaf eq "NULL"} continue
    set path {}
    set driver $leaf
    while {$driver ne "NULL"} {
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        lappend path [$driver findITerm CLK]
      } elseif {[string match BUF* $master]} {
        lappend path [$driver findITerm A]
      } else {
        break
      }
      set net [[lindex $path end] getNet]
      if {$net eq "NULL"} break
      set driver [shad_rroi_driver $net]
    }
    set root NULL
    foreach step $path {
      if {[string match ICG* [[[$step getInst] getMaster] getName]]} { set root $step; break }
    }
    if {$root eq "NULL"} {
      if {![string match BUF* [[$leaf getMaster] getName]]} continue
      set root [$leaf findITerm A]
    }
    set above 0
    foreach step $path {
      if {$above} { dict set ::shad_rroi_ancestors [[$step getInst] getName] 1 }
      if {$step eq $root} { set above 1 }
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
    set clock [lindex [get_property $pin clocks] 0]
    if {$clock eq ""} continue
    dict lappend groups [list [get_name $clock] $root] $arrival
  }
  return $groups
}

proc shad_rroi_nested {root} {
  return [dict exists $::shad_rroi_ancestors [[$root getInst] getName]]
}

# CHAINS
set added 0
set step_ps 0
set chained {}
set previous {}
set group_step {}
for {set pass 1} {$pass <= 8} {incr pass} {
  estimate_parasitics -placement
  set groups [shad_rroi_groups]
  set latest {}
  set means {}
  dict for {key arrivals} $groups {
    lassign $key clock root
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    dict set means $key $mean
    if {![dict exists $latest $clock] || $mean > [dict get $latest $clock]} { dict set latest $clock $mean }
  }
  # A buffer's delay, measured on each group that got buffers in the pass before; the first pass puts one
  # buffer in front of every early group and gives the mean for groups not yet measured.
  if {[dict size $chained]} {
    set shifts {}
    dict for {key count} $chained {
      if {![dict exists $means $key]} continue
      set shift [expr {([dict get $means $key] - [dict get $previous $key]) / $count}]
      if {$shift > 2.0} { dict set group_step $key $shift }
      lappend shifts $shift
    }
    if {[llength $shifts] == 0} { utl::error FLW 984 "No balanced group could be measured." }
    if {$step_ps == 0} {
      set step_ps [expr {max(5.0, [tcl::mathop::+ {*}$shifts] / double([llength $shifts]))}]
      utl::info FLW 985 [format "A balancing buffer adds %.1f ps (mean of %d groups)." $step_ps [llength $shifts]]
    }
  }
  set previous $means
  set chained {}

  # The target is the latest group of the first pass. A group that a chain overshoots stays late, rather
  # than becoming a new target that every other group would then chase.
  if {$pass == 1} { set target $latest }
  set earliest {}
  dict for {key mean} $means {
    set clock [lindex $key 0]
    if {![dict exists $earliest $clock] || $mean < [dict get $earliest $clock]} { dict set earliest $clock $mean }
  }
  dict for {clock late} $latest {
    utl::info FLW 981 [format "Pass %d: clock %s group means span %.1f ps, %.1f to %.1f ps; target %.1f ps." \
      $pass $clock [expr {$late - [dict get $earliest $clock]}] [dict get $earliest $clock] $late [dict get $target $clock]]
  }
  if {$pass == 8} break

  # The first pass puts one buffer in front of each early group, which measures a buffer's delay; later
  # passes add what is still missing.
  set inserted 0
  dict for {key mean} $means {
    lassign $key clock root
    if {[shad_rroi_nested $root]} continue
    set early [expr {[dict get $target $clock] - $mean}]
    if {$early <= $tolerance} continue
    # Chains only grow, so a group ends within half a buffer of the target. The first buffer goes only to
    # groups that are early by more than a buffer's delay.
    set step [expr {[dict exists $group_step $key] ? [dict get $group_step $key] : $step_ps}]
    if {$step == 0 && $early < 25} continue
    set count [expr {$step > 0 ? int(round($early / $step)) : 1}]
    if {$count < 1} continue
    set inst [$root getInst]
    dict set chained $key $count
    set location [$inst getLocation]
    set parent [$root getNet]
    for {set i 0} {$i < $count} {incr i} {
      set buffer [odb::dbInst_create $block $delay_master "clock_balance_$added"]
      set net [odb::dbNet_create $block "clock_balance_net_$added"]
      $net setSigType CLOCK
      $root disconnect
      [$buffer findITerm A] connect $parent
      [$buffer findITerm Y] connect $net
      $root connect $net
      $buffer setLocation {*}$location
      $buffer setPlacementStatus PLACED
      incr added
      incr inserted
    }
  }
  utl::info FLW 982 "Pass $pass: $inserted balancing buffers inserted."
  if {$inserted == 0} break
  detailed_placement
}
global_connect

# The supply connections invalidate the wire estimates, which timing repair would then refuse.
estimate_parasitics -placement
utl::info FLW 983 "Latency balancing added $added buffers."
