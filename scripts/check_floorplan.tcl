set results [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/flow/results/asap7/shad_rroi/base"}]
set design [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$results/3_3_place_gp.odb"}]
set synthesized [expr {[info exists ::env(CHECK_SYNTH_ODB)] ? $::env(CHECK_SYNTH_ODB) : "$results/1_synth.odb"}]
set failures 0

proc check {ok message} {
  if {$ok} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr ::failures
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# SYNTHESIZED AREA
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $synthesized
set synth_area 0.0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set synth_area [expr {$synth_area + double([$master getWidth]) * [$master getHeight]}]
}
set synth_dbu [[[$synth_db getChip] getBlock] getDbUnitsPerMicron]
set synth_area [expr {$synth_area / $synth_dbu / $synth_dbu}]
odb::dbDatabase_destroy $synth_db

read_db $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# OUTLINE AND UTILIZATION
set ratio [expr {$die_width / $die_height}]
check [expr {abs($ratio - 1.5) <= 0.015}] [format "outline %.3f x %.3f um, ratio %.4f (3:2 within 1%%)" $die_width $die_height $ratio]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $synth_area / $core_area}]
check [expr {abs($utilization - 54.0) <= 1.0}] [format "starting utilization %.2f%% (54 +/- 1)" $utilization]

# MACROS
set banks {}
set kept {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { lappend banks $inst }
    fakeram7_128x64 { lappend kept $inst }
  }
}
check [expr {[llength $banks] == 8 && [llength $kept] == 2}] "[llength $banks] feature banks and [llength $kept] kept-list SRAMs"

# The pin edge of a bank is its west edge in R0 and its east edge in MY. Every pin edge must face the pin
# edge of another bank across a channel of 10 to 20 um.
foreach bank $banks {
  set box [$bank getBBox]
  set orientation [$bank getOrient]
  set name [$bank getName]
  if {$orientation ni {R0 MY}} {
    check 0 "$name orientation $orientation (R0 or MY)"
    continue
  }
  set facing 0
  foreach other $banks {
    if {$other eq $bank} continue
    set other_box [$other getBBox]
    if {[$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} continue
    if {$orientation eq "MY" && [$other getOrient] eq "R0"} {
      set gap [um [expr {[$other_box xMin] - [$box xMax]}]]
    } elseif {$orientation eq "R0" && [$other getOrient] eq "MY"} {
      set gap [um [expr {[$box xMin] - [$other_box xMax]}]]
    } else {
      continue
    }
    if {$gap >= 10.0 && $gap <= 20.0} { set facing 1 }
  }
  check $facing "$name ($orientation) faces a partner bank across a pin channel"
}

foreach ram $kept {
  set box [$ram getBBox]
  check [expr {[$ram getOrient] eq "R0"}] "[$ram getName] orientation [$ram getOrient] (R0, pins west)"
}
set kept_top [tcl::mathfunc::max {*}[lmap ram $kept { [$ram getBBox] yMax }]]
set kept_bottom [tcl::mathfunc::min {*}[lmap ram $kept { [$ram getBBox] yMin }]]
check [expr {[um [expr {[$core yMax] - $kept_top}]] <= 2.5}] \
  [format "kept list against the north edge (%.2f um below the core edge)" [um [expr {[$core yMax] - $kept_top}]]]

# KEEP-OUTS
# Each macro carries a halo of at least 0.5 um and no row enters it. Once the cells are legalized, none may
# stand inside a macro or its halo either; a global placement is judged by its rows alone.
proc in_keepout {box macros} {
  foreach macro $macros {
    set halo [$macro getHalo]
    if {$halo eq "NULL"} continue
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + [$halo xMax] && [$box xMax] > [$keep xMin] - [$halo xMin] &&
        [$box yMin] < [$keep yMax] + [$halo yMax] && [$box yMax] > [$keep yMin] - [$halo yMin]} {
      return 1
    }
  }
  return 0
}

set macros [concat $banks $kept]
foreach macro $macros {
  set halo [$macro getHalo]
  set ok [expr {$halo ne "NULL" && min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) >= 0.5 * $dbu}]
  check $ok "[$macro getName] has a halo"
}
set row_intrusions 0
foreach row [$block getRows] {
  incr row_intrusions [in_keepout [$row getBBox] $macros]
}
check [expr {$row_intrusions == 0}] "$row_intrusions rows enter a macro keep-out"

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set off_grid 0
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {([$box xMin] - [$core xMin]) % $site_width} { incr off_grid }
  incr intruders [in_keepout $box $macros]
}
if {$off_grid == 0} {
  check [expr {$intruders == 0}] "$intruders cells inside a macro keep-out"
} else {
  puts "note: $off_grid cells are not legalized yet, so cells are not held to the keep-outs"
}

# PINS
# Each rule: port pattern, edge, and the span along that edge as fractions of its length.
set pin_rules {
  box_*   west  0.50 1.00
  feat_*  west  0.00 0.50
  crop_*  east  0.25 0.75
  kept_*  north 0.50 1.00
  cfg_*   north 0.25 0.55
  scan_*  south 0.55 1.00
  clk     south 0.58 0.64
  rst_n   south 0.58 0.64
}
set misplaced {}
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq "" || [$bpin getPlacementStatus] eq "NONE"} {
    incr unplaced
    continue
  }
  set box [$bpin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set edge [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
                  [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside"}]
  set along [expr {$edge in {west east} ? ($y - [$die yMin]) / [$die dy] : ($x - [$die xMin]) / [$die dx]}]
  set matched 0
  foreach {pattern side from to} $pin_rules {
    if {![string match $pattern $name]} continue
    set matched 1
    if {$edge ne $side || $along < $from - 1e-3 || $along > $to + 1e-3} {
      lappend misplaced [format "%s on %s at %.3f (wants %s %.2f-%.2f)" $name $edge $along $side $from $to]
    }
    break
  }
  if {!$matched} { lappend misplaced "$name has no rule" }
}
foreach line [lrange $misplaced 0 9] { puts "  $line" }
check [expr {[llength $misplaced] == 0 && $unplaced == 0}] "pin sides ([llength $misplaced] misplaced, $unplaced unplaced)"

# LAYERS
set tech [[ord::get_db] getTech]
set config [open flow/config.mk]
set top_signal ""
foreach line [split [read $config] "\n"] {
  regexp {^export MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $line -> top_signal
}
close $config
check [expr {$top_signal eq "M7"}] "flow routes signals up to '$top_signal' (M7)"
set high_signal 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] ni {POWER GROUND} && $layer in {M8 M9 Pad}} { incr high_signal }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {[[$decoder getLayer] getName] in {M8 M9}} { incr high_signal; break }
  }
}
check [expr {$high_signal == 0}] "no signal pin or wire on M8 or M9 ($high_signal found)"
set strap_layers {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      set layer [[$sbox getTechLayer] getName]
      if {$layer in {M8 M9}} { dict set strap_layers $layer [$net getSigType] 1 }
    }
  }
}
set power_only [expr {[dict size $strap_layers] == 2}]
dict for {layer kinds} $strap_layers {
  if {[llength [lsearch -all -inline -not -regexp [dict keys $kinds] {^(POWER|GROUND)$}]]} { set power_only 0 }
}
check $power_only "M8 and M9 carry supply straps only ([dict keys $strap_layers])"
set supply_pins {}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { dict set supply_pins [[$box getTechLayer] getName] 1 }
  }
}
check [expr {[dict keys $supply_pins] eq {M9}}] "supply pins on M9 ([dict keys $supply_pins])"

# SCAN
set plain 0
set scan 0
set loose 0
set deepest 0
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQN* $master] || [string match DFFHQx* $master]} { incr plain }
  if {![string match SDFH* $master]} continue
  incr scan
  set net [[$inst findITerm SE] getNet]
  # Repair buffers scan_en, hold repair included; follow buffers back to the port. The bound of 64 buffers
  # only ends a loop: the routed layouts have held chains of up to 17.
  for {set depth 0} {$net ne "NULL" && $net ne $scan_enable && $depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { set net NULL; break }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net ne $scan_enable} { incr loose } elseif {$depth > $deepest} { set deepest $depth }
}
check [expr {$plain == 0 && $scan > 0}] "scan flops: $scan SDFH, $plain plain flops left"
check [expr {$loose == 0}] "SE of every scan flop reaches scan_en through buffers ($loose do not; at most $deepest buffers)"

# CHAINS
# From the clock tree stage on, no scan flop may still take SI from its own QN or from scan_en, and every
# scan_out port must be driven. The shift simulation traces the chains themselves.
if {[info exists ::env(CHECK_CHAINS)] && $::env(CHECK_CHAINS)} {
  set unstitched 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SI] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net eq "NULL" || $net eq $scan_enable || $net eq [[$inst findITerm QN] getNet]} { incr unstitched }
  }
  set undriven 0
  set outputs 0
  foreach bterm [$block getBTerms] {
    if {![string match {scan_out*} [$bterm getName]]} continue
    incr outputs
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} { incr undriven }
  }
  check [expr {$unstitched == 0}] "scan chains stitched ($unstitched flops take SI from their own QN, scan_en or nothing)"
  check [expr {$outputs == 16 && $undriven == 0}] "scan_out ports driven ($outputs ports, $undriven undriven)"
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: clean"
