set results $::env(RESULTS_DIR)
set design [expr {[info exists ::env(REPORT_ODB)] ? $::env(REPORT_ODB) : "$results/3_5_place_dp.odb"}]
set activity [expr {[info exists ::env(IR_ACTIVITY)] ? $::env(IR_ACTIVITY) : 0.2}]
set platform /opt/orfs/flow/platforms/asap7

# LOAD
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_2*.lib*]] { read_liberty $lib }
}
foreach macro {fakeram_256x64 fakeram7_128x64} { read_liberty $platform/lib/NLDM/$macro.lib }
read_db $design
read_sdc $::env(SHAD_RROI_SDC_DIR)/shad_rroi_func.sdc
source $platform/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the grid analysis (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
estimate_parasitics -placement

# POWER
set_power_activity -input -activity $activity
set_power_activity -global -activity $activity
set macro_budget {fakeram_256x64 1.5e-3 fakeram7_128x64 1.0e-3}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_budget $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_budget $master]
  }
}
report_power

# DROP
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? 0.7 : 0.0}]
  analyze_power_grid -net $net -source_type STRAPS -voltage_file $results/ir_$net.csv
}
