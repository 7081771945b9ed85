# Worst setup slack of each IoU pipeline stage and the spread across stages.
# Inputs (environment): ODB, SDC, LIBS (Liberty files), RC_TCL, SPEF and CLOCK_TREE_BUILT (optional),
# STAGE_LIMIT_PS (150), REPORT (output file). Exits 1 on a miss or on anything it cannot read.

foreach name {ODB SDC LIBS RC_TCL REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "stage_spread: FAIL missing $name"
    exit 1
  }
}
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
foreach file [concat $::env(ODB) $::env(SDC) $::env(RC_TCL) $::env(LIBS) $spef] {
  if {![file readable $file]} {
    puts "stage_spread: FAIL cannot read $file"
    exit 1
  }
}

# DESIGN
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)

# On a database with its clock tree, the port budgets count from the tree's mean arrival.
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} { set ::clock_tree_built 1 }
read_sdc $::env(SDC)
source $::env(RC_TCL)
if {$spef ne ""} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# STAGES
# Stage registers of the IoU unit carry their stage number in the name (s05_ and so on).
set limit_ps [expr {[info exists ::env(STAGE_LIMIT_PS)] ? $::env(STAGE_LIMIT_PS) : 150}]
set report [open $::env(REPORT) w]
set worst_list {}
set stages_found 0
for {set stage 1} {$stage <= 24} {incr stage} {
  set tag [format "s%02d_" $stage]
  set pins {}
  foreach inst [get_cells -hierarchical *u_iou*${tag}*] {
    set master [get_property $inst ref_name]
    if {![string match "*DFF*" $master] && ![string match "SDF*" $master]} {
      continue
    }
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      set pin_name [get_property $pin lib_pin_name]
      if {$pin_name eq "D"} {
        lappend pins $pin
      }
    }
  }
  if {[llength $pins] == 0} {
    continue
  }
  incr stages_found
  set path [find_timing_paths -to $pins -path_delay max -group_path_count 1]
  if {[llength $path] == 0} {
    puts "stage_spread: FAIL stage $tag has registers but no timed path"
    exit 1
  }
  set slack_ps [expr {[get_property $path slack] * 1.0}]
  lappend worst_list $slack_ps
  puts $report [format "%s registers %5d worst_slack_ps %8.1f" $tag [llength $pins] $slack_ps]
}

if {$stages_found < 2} {
  puts "stage_spread: FAIL found $stages_found IoU stages"
  exit 1
}

# SPREAD
set spread [expr {[tcl::mathfunc::max {*}$worst_list] - [tcl::mathfunc::min {*}$worst_list]}]
puts $report [format "stages %d spread_ps %.1f limit_ps %s" $stages_found $spread $limit_ps]
close $report
puts [format "stage_spread: stages %d spread %.1f ps (limit %s ps)" $stages_found $spread $limit_ps]
if {$spread > $limit_ps} {
  puts "stage_spread: FAIL"
  exit 1
}
puts "stage_spread: PASS"
exit 0
