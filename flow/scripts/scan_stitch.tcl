if {[info exists ::env(SCAN_STITCH_ODB)]} { read_db $::env(SCAN_STITCH_ODB) }
set block [ord::get_db_block]
if {$block eq "NULL"} { utl::error FLW 910 "No database loaded: run as a flow hook or set SCAN_STITCH_ODB." }
set db [ord::get_db]
set started [clock milliseconds]
set dbu [$block getDbUnitsPerMicron]

# SCAN PORTS
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} { incr chains }
if {$chains == 0} { utl::error FLW 911 "The block has no scan_in ports." }
for {set i 0} {$i < $chains} {incr i} {
  if {[$block findBTerm "scan_out\[$i\]"] eq "NULL"} { utl::error FLW 912 "scan_in\[$i\] has no scan_out\[$i\]." }
}
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { utl::error FLW 913 "scan_en drives no net." }

# Walk a clock net back through buffers and clock gates to its input port. An odd number of
# inverters marks the root with '!', so a falling-edge domain never shares a segment unnoticed.
proc clock_root {net} {
  set inverted 0
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [expr {$inverted ? "!" : ""}][$bterm getName] }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { return "" }
    switch -glob [[$driver getMaster] getName] {
      ICG* { set pin CLK }
      BUF* - HB* { set pin A }
      INV* { set pin A; set inverted [expr {!$inverted}] }
      default { return "" }
    }
    set net [[$driver findITerm $pin] getNet]
    if {$net eq "NULL"} { return "" }
  }
}

# Follow a net back through buffers to the pin or port that drives it.
proc buffered_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL" || ![string match {BUF*} [[[$driver getInst] getMaster] getName]]} { return $driver }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return NULL
}

# SCAN FLOPS
# Before stitching, SI takes the flop's own QN or scan_en, possibly through repair buffers.
set flops {}
set roots {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set tied [[$inst findITerm SI] getNet]
  set source [buffered_source $tied]
  if {$source ne [$inst findITerm QN] && $source ne "scan_en"} {
    utl::error FLW 914 "SI of $name is on [$tied getName], not its own QN or scan_en: the block looks stitched already."
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} { utl::error FLW 915 "$name has no clock." }
  if {![dict exists $roots $clock]} { dict set roots $clock [clock_root $clock] }
  set root [dict get $roots $clock]
  if {$root eq ""} { utl::error FLW 916 "Clock net [$clock getName] of $name reaches no input port." }
  set box [$inst getBBox]
  dict set flops $name [list $inst $root [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}] [$clock getName]]
}
if {[dict size $flops] == 0} { utl::error FLW 917 "No SDFH scan flops in the block: run scan_swap.tcl first." }
if {[dict size $flops] < $chains} { utl::error FLW 918 "[dict size $flops] scan flops cannot fill $chains chains." }

# Every chain starts and ends on clk flops. The cfg_clk flops form one run inside a chain, entered and
# left through a lockup latch.
set domain_order {cfg_clk clk}
set domains {}
dict for {name flop} $flops {
  set root [lindex $flop 1]
  if {[lsearch -exact $domain_order $root] < 0} {
    utl::error FLW 919 "$name is clocked from $root, which has no place in the chains."
  }
  dict incr domains $root
}
utl::info FLW 920 "[dict size $flops] scan flops: [join [lmap {root count} $domains {format "%d on %s" $count $root}] {, }]."

# SYNCHRONIZERS
set prefixes {}
foreach modinst [$block getModInsts] {
  if {[regexp {^(sync_2ff|reset_sync)(\$|$)} [[$modinst getMaster] getName]]} {
    lappend prefixes [$modinst getHierarchicalName]
  }
}
dict for {name flop} $flops {
  if {[regexp {^(.+)[/.]stage1(\$|_reg|$)} $name -> prefix]} { lappend prefixes $prefix }
}
set prefixes [lsort -unique [lmap prefix $prefixes { string map {. /} $prefix }]]

set pairs {}
foreach prefix $prefixes {
  set members {}
  dict for {name flop} $flops {
    set path [string map {. /} $name]
    if {[string first $prefix/ $path] == 0 && [string first / [string range $path [string length $prefix/] end]] < 0} {
      lappend members $name
    }
  }
  set first [lsearch -all -inline -regexp $members {[/.]stage1(\$|_reg|$)}]
  if {[llength $members] != 2 || [llength $first] != 1} {
    utl::error FLW 921 "Synchronizer $prefix has flops {$members}, not one stage1 and one second stage."
  }
  set first [lindex $first 0]
  set second [lsearch -inline -exact -not $members $first]
  if {[lindex [dict get $flops $first] 1] ne [lindex [dict get $flops $second] 1]} {
    utl::error FLW 922 "The stages of synchronizer $prefix sit on different clocks."
  }
  dict set pairs $first $second
}
if {[dict size $pairs] == 0} { utl::error FLW 923 "No synchronizer found by module or by stage1 name." }
utl::info FLW 924 "[dict size $pairs] synchronizers kept as stage pairs: [join $prefixes {, }]."

# UNITS
# A unit is one flop, or a synchronizer's two stages in shift order, placed at their mean and kept on the
# first stage's clock leaf.
set seconds [dict values $pairs]
set units {}
dict for {name flop} $flops {
  if {$name in $seconds} continue
  lassign $flop inst root x y leaf
  set members [list $name]
  if {[dict exists $pairs $name]} {
    set second [dict get $pairs $name]
    lappend members $second
    set x [expr {($x + [lindex [dict get $flops $second] 2]) / 2}]
    set y [expr {($y + [lindex [dict get $flops $second] 3]) / 2}]
  }
  lappend units [list $members [lsearch -exact $domain_order $root] $x $y $leaf]
}

# REGIONS
# Columns split the flops by x in equal counts, then rows split each column by y the same way.
set columns [expr {int(sqrt($chains))}]
while {$chains % $columns} { incr columns -1 }
set rows [expr {$chains / $columns}]

proc split_counts {units parts axis} {
  set total 0
  foreach unit $units { incr total [llength [lindex $unit 0]] }
  set groups [lrepeat $parts {}]
  set part 0
  set count 0
  foreach unit [lsort -integer -index $axis $units] {
    lset groups $part [concat [lindex $groups $part] [list $unit]]
    incr count [llength [lindex $unit 0]]
    if {$part < $parts - 1 && $count * $parts >= $total * ($part + 1)} { incr part }
  }
  return $groups
}

set regions {}
foreach column [split_counts $units $columns 2] {
  lappend regions {*}[split_counts $column $rows 3]
}

# ORDER
# Inside a region the flops of one clock leaf are walked together, so that most scan links launch and
# capture on one leaf buffer and carry no unshared clock tree into their hold check. Leaves are visited
# nearest first from the chain's scan_in port, and the flops of a leaf nearest first from the last one.
proc nearest_walk {items x y} {
  set walked {}
  while {[llength $items]} {
    set best 0
    set best_distance -1
    set k 0
    foreach item $items {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} { set best $k; set best_distance $distance }
      incr k
    }
    set item [lindex $items $best]
    lappend walked $item
    set x [lindex $item 1]
    set y [lindex $item 2]
    set items [lreplace $items $best $best]
  }
  return $walked
}

proc walk_leaves {units x y} {
  set leaves {}
  foreach unit $units { dict lappend leaves [lindex $unit 4] $unit }
  set centres {}
  dict for {leaf members} $leaves {
    set cx [expr {[tcl::mathop::+ {*}[lmap unit $members {lindex $unit 2}]] / [llength $members]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap unit $members {lindex $unit 3}]] / [llength $members]}]
    lappend centres [list $leaf $cx $cy]
  }
  set runs {}
  foreach centre [nearest_walk $centres $x $y] {
    set items [lmap unit [dict get $leaves [lindex $centre 0]] {list $unit {*}[lrange $unit 2 3]}]
    set run [lmap item [nearest_walk $items $x $y] {lindex $item 0}]
    lassign [lrange [lindex $run end] 2 3] x y
    lappend runs $run
  }
  return $runs
}

set order {}
for {set i 0} {$i < $chains} {incr i} {
  set region [lindex $regions $i]
  set port_box [[$block findBTerm "scan_in\[$i\]"] getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  set core_units [lsearch -all -inline -index 1 -exact $region 1]
  set cfg_units [lsearch -all -inline -index 1 -exact $region 0]
  if {[llength $core_units] < 2} { utl::error FLW 940 "Chain $i has [llength $core_units] clk units, too few to start and end on clk." }
  set runs [walk_leaves $core_units $port_x $port_y]

  # The cfg_clk run goes in at the boundary between two clk leaves that makes the shortest detour, or in
  # the middle of the only clk leaf.
  if {[llength $cfg_units]} {
    set cx [expr {[tcl::mathop::+ {*}[lmap unit $cfg_units {lindex $unit 2}]] / [llength $cfg_units]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap unit $cfg_units {lindex $unit 3}]] / [llength $cfg_units]}]
    if {[llength $runs] == 1} {
      set run [lindex $runs 0]
      set half [expr {[llength $run] / 2}]
      set runs [list [lrange $run 0 $half-1] [lrange $run $half end]]
    }
    set best 1
    set best_detour -1
    for {set k 1} {$k < [llength $runs]} {incr k} {
      lassign [lrange [lindex $runs $k-1 end] 2 3] x0 y0
      lassign [lrange [lindex $runs $k 0] 2 3] x1 y1
      set detour [expr {abs($x0 - $cx) + abs($y0 - $cy) + abs($cx - $x1) + abs($cy - $y1) - abs($x1 - $x0) - abs($y1 - $y0)}]
      if {$best_detour < 0 || $detour < $best_detour} { set best $k; set best_detour $detour }
    }
    lassign [lrange [lindex $runs $best-1 end] 2 3] x0 y0
    set runs [linsert $runs $best {*}[walk_leaves $cfg_units $x0 $y0]]
  }
  set chain {}
  foreach run $runs {
    foreach unit $run { lappend chain {*}[lindex $unit 0] }
  }
  if {[lindex [dict get $flops [lindex $chain 0]] 1] ne "clk" || [lindex [dict get $flops [lindex $chain end]] 1] ne "clk"} {
    utl::error FLW 941 "Chain $i does not start and end on clk flops."
  }
  lappend order $chain
}

# STITCH
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
if {$lockup_master eq "NULL" || $buffer_master eq "NULL" || $gate_master eq "NULL"} {
  utl::error FLW 925 "DLLx1_ASAP7_75t_L, BUFx2_ASAP7_75t_L or AND2x2_ASAP7_75t_L is missing from the libraries."
}

# scan_out is gated by scan_en through its port's driver, so that it reads 0 outside shift and is known
# after reset like every other output. The gate takes scan_en behind the port's own input buffer.
set enable_net $scan_enable
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] && [llength [$scan_enable getITerms]] == 1} {
    set enable_net [[[$iterm getInst] findITerm Y] getNet]
  }
}

proc place_beside {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set added {}
set lockups {}
set released {}
for {set i 0} {$i < $chains} {incr i} {
  set chain [lindex $order $i]
  set previous NULL
  set position 0
  set crossings 0

  # Port buffer beside the scan_in port.
  set port [$block findBTerm "scan_in\[$i\]"]
  set port_net [$port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$i\]"]
    $port connect $port_net
  }
  foreach iterm [$port_net getITerms] {
    utl::error FLW 942 "scan_in\[$i\] already feeds [[$iterm getInst] getName]/[[$iterm getMTerm] getName]."
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$i]
  [$buffer findITerm A] connect $port_net
  set net [odb::dbNet_create $block scan_in_buffered_$i]
  [$buffer findITerm Y] connect $net
  set box [$port getBBox]
  place_beside $buffer [$box xMin] [$box yMin]
  lappend added $buffer

  foreach name $chain {
    lassign [dict get $flops $name] inst root x y
    if {$previous ne "NULL" && [lindex [dict get $flops $previous] 1] ne $root} {
      lassign [dict get $flops $previous] launch launch_root launch_x launch_y
      set lockup [odb::dbInst_create $block $lockup_master scan_lockup_${i}_$crossings]
      incr crossings
      [$lockup findITerm D] connect $net
      [$lockup findITerm CLK] connect [[$launch findITerm CLK] getNet]
      set net [odb::dbNet_create $block [$lockup getName]_q]
      [$lockup findITerm Q] connect $net
      place_beside $lockup [expr {($launch_x + $x) / 2}] [expr {($launch_y + $y) / 2}]
      lappend added $lockup
      dict lappend lockups $i [list [$lockup getName] $previous $name [[$launch findITerm CLK] getNet]]
    }
    set si [$inst findITerm SI]
    lappend released [[$si getNet] getName]
    $si disconnect
    $si connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_qn_${i}_$position]
      [$inst findITerm QN] connect $net
    }
    set previous $name
    incr position
  }

  # The RTL ties scan_out low until now.
  set port_net [[$block findBTerm "scan_out\[$i\]"] getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_out\[$i\]"]
    [$block findBTerm "scan_out\[$i\]"] connect $port_net
  }
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} {
      utl::error FLW 926 "scan_out\[$i\] also feeds [[$iterm getInst] getName]/[[$iterm getMTerm] getName]."
    }
    set tie [$iterm getInst]
    if {![string match TIELO* [[$tie getMaster] getName]]} {
      utl::error FLW 927 "scan_out\[$i\] is driven by [$tie getName] ([[$tie getMaster] getName]), not a tie-low."
    }
    $iterm disconnect
    odb::dbInst_destroy $tie
  }
  # The gate drives the port through a buffer of its own: the port's driver is a buffer, as on every
  # other output, and the port's load stays off the gate.
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$i]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $enable_net
  set gated_net [odb::dbNet_create $block scan_out_gated_$i]
  [$gate findITerm Y] connect $gated_net
  set out_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$i]
  [$out_buffer findITerm A] connect $gated_net
  [$out_buffer findITerm Y] connect $port_net
  set box [[$block findBTerm "scan_out\[$i\]"] getBBox]
  place_beside $gate [$box xMin] [$box yMin]
  place_beside $out_buffer [$box xMin] [$box yMin]
  lappend added $gate $out_buffer
}

# UNLOADED BUFFERS
# Repair had buffered some QN nets for their SI alone. Such buffers now drive nothing and go.
set removed 0
while {[llength $released]} {
  set net [$block findNet [lindex $released 0]]
  set released [lrange $released 1 end]
  if {$net eq "NULL"} continue
  set loads [llength [$net getBTerms]]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$loads || $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
  lappend released [[[$driver findITerm A] getNet] getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
}
utl::info FLW 939 "Removed $removed buffers that fed only SI pins."

# LEGALIZE
global_connect
detailed_placement
check_placement -verbose
set lockup_count [llength [concat {*}[dict values $lockups]]]
utl::info FLW 929 "Placed [llength $added] new cells: $lockup_count lockups, $chains scan_in buffers, $chains scan_out gates and buffers."

# TRACE BACK
# Each chain is read back from its scan_out port as the netlist now stands and must match the plan,
# with synchronizer stages adjacent and no chain ending on a first stage.
for {set i 0} {$i < $chains} {incr i} {
  set net [[$block findBTerm "scan_out\[$i\]"] getNet]
  set traced {}
  set steps 0
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} {
      set ports [lmap bterm [$net getBTerms] { $bterm getName }]
      if {$ports ne [list "scan_in\[$i\]"]} { utl::error FLW 930 "Chain $i starts from {$ports}, not scan_in\[$i\]." }
      break
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName]/[[$driver getMTerm] getName] {
      SDFH*/QN { set traced [linsert $traced 0 [$inst getName]]; set pin SI }
      DLL*/Q { set pin D }
      BUF*/Y - AND2*/Y { set pin A }
      default { utl::error FLW 931 "Chain $i runs into [$inst getName]/[[$driver getMTerm] getName]." }
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [incr steps] > [dict size $flops] + 2 * $chains} {
      utl::error FLW 932 "Chain $i is open or loops at [$inst getName]."
    }
  }
  if {$traced ne [lindex $order $i]} { utl::error FLW 933 "Chain $i as connected differs from its plan." }
  if {[dict exists $pairs [lindex $traced end]]} { utl::error FLW 934 "Chain $i ends on first stage [lindex $traced end]." }
  dict for {first second} $pairs {
    set position [lsearch -exact $traced $first]
    if {$position >= 0 && [lindex $traced $position+1] ne $second} {
      utl::error FLW 935 "Chain $i does not follow $first with $second."
    }
  }
}

# CHAIN FILE
set lengths [lmap chain $order { llength $chain }]
set on_chains [tcl::mathop::+ {*}$lengths]
if {$on_chains != [dict size $flops]} { utl::error FLW 936 "$on_chains flops on chains, [dict size $flops] in the block." }

set chains_file [expr {[info exists ::env(SCAN_CHAINS_FILE)] ? $::env(SCAN_CHAINS_FILE) : "$::env(RESULTS_DIR)/scan_chains.txt"}]
set file [open $chains_file w]
set total_wire 0.0
set links 0
set shared 0
for {set i 0} {$i < $chains} {incr i} {
  set chain [lindex $order $i]
  set wire 0.0
  for {set k 1} {$k < [llength $chain]} {incr k} {
    lassign [dict get $flops [lindex $chain $k-1]] - - x0 y0 leaf0
    lassign [dict get $flops [lindex $chain $k]] - - x1 y1 leaf1
    set wire [expr {$wire + double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
    incr links
    if {$leaf0 eq $leaf1} { incr shared }
  }
  set total_wire [expr {$total_wire + $wire}]
  puts $file [format "chain %d length %d wire %.0f" $i [llength $chain] $wire]
  set entries [expr {[dict exists $lockups $i] ? [dict get $lockups $i] : {}}]
  foreach name $chain {
    foreach entry $entries {
      if {[lindex $entry 2] eq $name} { puts $file "  lockup [lindex $entry 0] [[lindex $entry 3] getName]" }
    }
    puts $file "  $name [lindex [dict get $flops $name] 1] [lindex [dict get $flops $name] 4]"
  }
}
close $file

dict for {i entries} $lockups {
  foreach entry $entries {
    lassign $entry name from to clock
    utl::info FLW 937 "Chain $i: lockup $name on [$clock getName] between $from and $to."
  }
}
utl::info FLW 943 [format "%d of %d scan links (%.1f%%) launch and capture on one clock leaf net." \
  $shared $links [expr {100.0 * $shared / max(1, $links)}]]
utl::info FLW 938 [format "Stitched %d chains of %d to %d flops, %.0f um of flop-to-flop scan wire, in %.1f s; chains in %s." \
  $chains [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $total_wire \
  [expr {([clock milliseconds] - $started) / 1000.0}] $chains_file]

if {[info exists ::env(SCAN_STITCH_OUTPUT)]} { write_db $::env(SCAN_STITCH_OUTPUT) }
