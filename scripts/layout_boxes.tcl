# Instance boxes of a database in micrometres, one line each: x0 y0 x1 y1 kind unit.
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(BOXES) w]
set die [$block getDieArea]
puts $out [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  set kind cell
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match "TAPCELL*" [$master getName]] || [string match "FILL*" [$master getName]] || [string match "DECAP*" [$master getName]]} {
    set kind fill
  }
  set unit [lindex [split [$inst getName] "/."] 0]
  if {$unit eq "u_sampler"} {
    set unit [lindex [split [$inst getName] "/"] 1]
    regsub {\\?\[.*$|\..*$} $unit {} unit
  }
  puts $out [format "%.3f %.3f %.3f %.3f %s %s" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] $kind $unit]
}
close $out
