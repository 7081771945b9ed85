read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SYNTHESIZED AREA
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# A 3:2 die with a 2 um core inset, sized so that cells and macros fill 54% of the core.
set utilization 0.54
set inset 2.0
set ratio 1.5
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_target [expr {($cell_area + $macro_area) / $utilization}]

# (ratio * H - 2 inset) * (H - 2 inset) = core area, solved for the die height H
set a $ratio
set b [expr {-2.0 * $inset * (1.0 + $ratio)}]
set c [expr {4.0 * $inset * $inset - $core_target}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

set core_lx [expr {$site_width * ceil($inset / $site_width - 1e-9)}]
set core_ly [expr {$row_height * ceil($inset / $row_height - 1e-9)}]
set core_height [expr {$row_height * round(($die_height - 2.0 * $inset) / $row_height)}]
set die_height [expr {$core_ly + $core_height + $inset}]
set core_width [expr {$site_width * round(($ratio * $die_height - 2.0 * $inset) / $site_width)}]
set die_width [expr {$core_lx + $core_width + $inset}]

set out [open $::env(RESULTS_DIR)/outline.mk w]
puts $out [format "# cells %.1f um2, macros %.1f um2, core %.1f um2 (%.2f%%), die ratio %.4f" \
  $cell_area $macro_area [expr {$core_width * $core_height}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {$die_width / $die_height}]]
puts $out [format "export SYNTH_CELL_AREA = %.3f" $cell_area]
puts $out [format "export SYNTH_MACRO_AREA = %.3f" $macro_area]
puts $out [format "export DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $core_lx $core_ly \
  [expr {$core_lx + $core_width}] [expr {$core_ly + $core_height}]]
close $out
