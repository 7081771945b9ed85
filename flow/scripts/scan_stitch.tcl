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
    [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[dict size $flops] == 0} { utl::error FLW 917 "No SDFH scan flops in the block: run scan_swap.tcl first." }
if {[dict size $flops] < $chains} { utl::error FLW 918 "[dict size $flops] scan flops cannot fill $chains chains." }

# Chains take cfg_clk flops before clk flops, so each chain changes clock at most once, through a lockup.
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
# A unit is one flop, or a synchronizer's two stages in shift order, placed at their mean.
set seconds [dict values $pairs]
set units {}
dict for {name flop} $flops {
  if {$name in $seconds} continue
  lassign $flop inst root x y
  set members [list $name]
  if {[dict exists $pairs $name]} {
    set second [dict get $pairs $name]
    lappend members $second
    set x [expr {($x + [lindex [dict get $flops $second] 2]) / 2}]
    set y [expr {($y + [lindex [dict get $flops $second] 3]) / 2}]
  }
  lappend units [list $members [lsearch -exact $domain_order $root] $x $y]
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
# Each region runs as a serpentine over horizontal bands from its top, cfg_clk units first. The band
# count balances the walk along a band against the jumps inside it.
set order {}
foreach region $regions {
  set xs [lmap unit $region { lindex $unit 2 }]
  set ys [lmap unit $region { lindex $unit 3 }]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set top [tcl::mathfunc::max {*}$ys]
  set height [expr {max(1, $top - [tcl::mathfunc::min {*}$ys])}]
  set bands [expr {max(1, round(sqrt([llength $region] * double($height) / (3.0 * $width))))}]
  set keyed {}
  foreach unit $region {
    lassign $unit members rank x y
    set band [expr {min($bands - 1, int(($top - $y) * $bands / $height))}]
    lappend keyed [list $rank $band [expr {$band % 2 ? -$x : $x}] $members]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  lappend order [concat {*}[lmap entry $keyed { lindex $entry 3 }]]
}

# STITCH
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
if {$lockup_master eq "NULL" || $buffer_master eq "NULL"} {
  utl::error FLW 925 "DLLx1_ASAP7_75t_L or BUFx2_ASAP7_75t_L is missing from the libraries."
}

set added {}
set lockups {}
set released {}
for {set i 0} {$i < $chains} {incr i} {
  set chain [lindex $order $i]
  set previous NULL
  set position 0
  set net [[$block findBTerm "scan_in\[$i\]"] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$i\]"]
    [$block findBTerm "scan_in\[$i\]"] connect $net
  }
  foreach name $chain {
    lassign [dict get $flops $name] inst root x y
    if {$previous ne "NULL" && [lindex [dict get $flops $previous] 1] ne $root} {
      lassign [dict get $flops $previous] launch launch_root launch_x launch_y
      set lockup [odb::dbInst_create $block $lockup_master scan_lockup_$i]
      [$lockup findITerm D] connect $net
      [$lockup findITerm CLK] connect [[$launch findITerm CLK] getNet]
      set net [odb::dbNet_create $block scan_lockup_${i}_q]
      [$lockup findITerm Q] connect $net
      $lockup setLocation [expr {($launch_x + $x) / 2}] [expr {($launch_y + $y) / 2}]
      $lockup setPlacementStatus PLACED
      lappend added $lockup
      dict set lockups $i [list [$lockup getName] $previous $name [[$launch findITerm CLK] getNet]]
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

  # The RTL ties scan_out low until now. The buffer keeps the port's wire and load off the functional net.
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
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$i]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  lassign [dict get $flops $previous] last_inst last_root x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend added $buffer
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
utl::info FLW 929 "Placed [llength $added] new cells: [dict size $lockups] lockups, $chains scan_out buffers."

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
      BUF*/Y { set pin A }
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
for {set i 0} {$i < $chains} {incr i} {
  set chain [lindex $order $i]
  set wire 0.0
  for {set k 1} {$k < [llength $chain]} {incr k} {
    lassign [dict get $flops [lindex $chain $k-1]] - - x0 y0
    lassign [dict get $flops [lindex $chain $k]] - - x1 y1
    set wire [expr {$wire + double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
  }
  set total_wire [expr {$total_wire + $wire}]
  puts $file [format "chain %d length %d wire %.0f" $i [llength $chain] $wire]
  foreach name $chain {
    if {[dict exists $lockups $i] && [lindex [dict get $lockups $i] 2] eq $name} {
      puts $file "  lockup [lindex [dict get $lockups $i] 0] [[lindex [dict get $lockups $i] 3] getName]"
    }
    puts $file "  $name [lindex [dict get $flops $name] 1]"
  }
}
close $file

dict for {i lockup} $lockups {
  lassign $lockup name from to clock
  utl::info FLW 937 "Chain $i: lockup $name on [$clock getName] between $from and $to."
}
utl::info FLW 938 [format "Stitched %d chains of %d to %d flops, %.0f um of flop-to-flop scan wire, in %.1f s; chains in %s." \
  $chains [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $total_wire \
  [expr {([clock milliseconds] - $started) / 1000.0}] $chains_file]

if {[info exists ::env(SCAN_STITCH_OUTPUT)]} { write_db $::env(SCAN_STITCH_OUTPUT) }
