tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# TAP COVERAGE
# Every row segment needs a tap within 30 um of each site. A segment that tapcell skipped has none.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit [expr {round(30.0 * $dbu)}]
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
  set box [$inst getBBox]
  dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
}
set bare 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set centres [expr {[dict exists $taps [$box yMin]] ? [dict get $taps [$box yMin]] : {}}]
  set inside [lsort -integer [lmap x $centres { expr {$x >= [$box xMin] && $x <= [$box xMax] ? $x : [continue]} }]]
  set edges [concat [$box xMin] $inside [$box xMax]]
  set worst [expr {[llength $inside] ? max([lindex $inside 0] - [$box xMin], [$box xMax] - [lindex $inside end]) : $limit + 1}]
  for {set i 1} {$i < [llength $inside]} {incr i} {
    set worst [expr {max($worst, ([lindex $inside $i] - [lindex $inside [expr {$i - 1}]]) / 2)}]
  }
  if {$worst > $limit} {
    incr bare
    utl::warn FLW 902 "[$row getName] at [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]: nearest tap [expr {double($worst) / $dbu}] um away"
  }
}
if {$bare > 0} { error "$bare row segments have sites over 30 um from a tap" }
