set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set height [expr {double([$die yMax] - [$die yMin]) / $dbu}]

proc port_names {args} {
  set names {}
  foreach pattern $args {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
  }
  return [lsort -dictionary -unique $names]
}

proc span {from to} {
  return [format "%.3f-%.3f" $from $to]
}

# CLOCK AND RESET
# clk and rst_n come up from the south under the bank arbiter, clear of the feature banks.
set clock_x [expr {round(120.0 / 198.0 * $width / 0.048) * 0.048 + 0.012}]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0] -pin_size {0.024 0.24} -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$clock_x + 1.92}] 0] -pin_size {0.024 0.24} -force_to_die_boundary

# WEST EDGE
set_io_pin_constraint -pin_names [port_names box_*] -region left:[span [expr {0.5 * $height}] [expr {$height - 2.0}]]
set_io_pin_constraint -pin_names [port_names feat_*] -region left:[span 2.0 [expr {0.5 * $height}]]

# EAST EDGE
set_io_pin_constraint -pin_names [port_names crop_*] -region right:[span [expr {0.25 * $height}] [expr {0.75 * $height}]]

# NORTH EDGE
set_io_pin_constraint -pin_names [port_names cfg_*] -region top:[span [expr {0.3 * $width}] [expr {0.5 * $width}]]
set_io_pin_constraint -pin_names [port_names kept_*] -region top:[span [expr {0.5 * $width}] [expr {$width - 2.0}]]

# SOUTH EDGE
set_io_pin_constraint -pin_names [port_names scan_*] -region bottom:[span [expr {$clock_x + 4.0}] [expr {$width - 2.0}]]
