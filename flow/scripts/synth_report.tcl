read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set depth [expr {[info exists ::env(REPORT_DEPTH)] ? $::env(REPORT_DEPTH) : 2}]

# CELLS BY INSTANCE
set cells {}
set areas {}
set flops {}
set total_cells 0
set total_area 0.0
set flavors {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set parts [lrange [split [$inst getName] /] 0 end-1]
  set key [expr {[llength $parts] ? [join [lrange $parts 0 [expr {$depth - 1}]] /] : "(top)"}]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict incr cells $key
  dict set areas $key [expr {([dict exists $areas $key] ? [dict get $areas $key] : 0.0) + $area}]
  if {[regexp {^(DFF|SDF)} [$master getName]]} { dict incr flops $key }
  if {![$master isBlock]} {
    incr total_cells
    set total_area [expr {$total_area + $area}]
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavor
    dict incr flavors $flavor
  }
}

puts [format "%-44s %8s %7s %10s" instance cells flops "area um2"]
foreach key [lsort -dictionary [dict keys $cells]] {
  puts [format "%-44s %8d %7d %10.1f" $key [dict get $cells $key] \
    [expr {[dict exists $flops $key] ? [dict get $flops $key] : 0}] [dict get $areas $key]]
}
puts [format "%-44s %8d %7s %10.1f" "standard cells" $total_cells "" $total_area]
dict for {flavor count} $flavors {
  puts [format "flavor %-4s %6d cells (%.1f%%)" $flavor $count [expr {100.0 * $count / $total_cells}]]
}
