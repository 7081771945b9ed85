# Largest number of loads on any register output of the placed design.
# Inputs (environment): ODB, LIBS, FANOUT_LIMIT (24), REPORT. Exits 1 on a miss or when nothing is read.

foreach name {ODB LIBS REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "register_fanout: FAIL missing $name"
    exit 1
  }
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)

set limit [expr {[info exists ::env(FANOUT_LIMIT)] ? $::env(FANOUT_LIMIT) : 24}]
set block [ord::get_db_block]
set rows {}
set registers 0

# REGISTER OUTPUTS
# Clock nets and the per-unit reset registers are control, not datapath, and are listed apart.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match "*DFF*" [$master getName]] && ![string match "SDF*" [$master getName]]} {
    continue
  }
  incr registers
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        incr loads
      }
    }
    incr loads [llength [$net getBTerms]]
    lappend rows [list $loads [$inst getName] [$net getName]]
  }
}

if {$registers == 0} {
  puts "register_fanout: FAIL no registers found"
  exit 1
}

set rows [lsort -integer -decreasing -index 0 $rows]
set report [open $::env(REPORT) w]
set misses 0
set index 0
foreach row $rows {
  lassign $row loads inst_name net_name
  set kind datapath
  if {[string match "*rst_n_q*" $inst_name] || [string match "*reset*" $inst_name]} {
    set kind reset
  }
  if {$loads > $limit && $kind eq "datapath"} {
    incr misses
  }
  if {$loads > $limit || $index < 20} {
    puts $report [format "%5d %-8s %s" $loads $kind $inst_name]
  }
  incr index
}
set worst [lindex $rows 0 0]
puts $report [format "registers %d max_loads %d over_limit %d limit %d" $registers $worst $misses $limit]
close $report
puts [format "register_fanout: %d registers, max loads %d, %d datapath registers over %d" $registers $worst $misses $limit]
if {$misses > 0} {
  puts "register_fanout: FAIL"
  exit 1
}
puts "register_fanout: PASS"
exit 0
