set results $::env(RESULTS_DIR)
set design [expr {[info exists ::env(REPORT_ODB)] ? $::env(REPORT_ODB) : "$results/3_5_place_dp.odb"}]
set mode [expr {[info exists ::env(REPORT_MODE)] ? $::env(REPORT_MODE) : "func"}]
set platform /opt/orfs/flow/platforms/asap7

# LOAD
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] { read_liberty $lib }
}
foreach macro {fakeram_256x64 fakeram7_128x64} { read_liberty $platform/lib/NLDM/$macro.lib }
read_db $design
read_sdc $::env(SHAD_RROI_SDC_DIR)/shad_rroi_$mode.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# SLACK
puts "design $design, mode $mode, corner SS"
foreach {check side} {setup max hold min} {
  puts [format "%s WNS %.1f ps, TNS %.1f ps" $check [sta::time_sta_ui [sta::worst_slack_cmd $side]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
}
puts "setup endpoints failing: [sta::endpoint_violation_count max]"
puts "hold endpoints failing: [sta::endpoint_violation_count min]"

# WORST PATHS
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
