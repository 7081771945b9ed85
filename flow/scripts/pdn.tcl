# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M9 straps are the block's supply pins. M8 and M9 carry no signals.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 1.2
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen puts V6 cuts 34 nm apart where the rules want 45, and its V8 arrays break the wire rules: both get a cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRIDS
# M5 crosses the SRAMs' M4 supply pins. Over the feature banks M6 keeps every other strap, because the banks'
# read data leaves east on M6 over the macros. The kept list has no such traffic and keeps the full M6 pitch.
proc macro_names {pattern} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $pattern [$master getName]]} { lappend names [$master getName] }
  }
  return [lsort -unique $names]
}

define_pdn_grid -name banks -voltage_domains CORE -macro -cells [macro_names fakeram_256x64] \
  -halo {0.54 0.54 0.54 0.54} -grid_over_boundary
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_stripe -grid banks -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.0
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078

define_pdn_grid -name kept -voltage_domains CORE -macro -cells [macro_names fakeram7_128x64] \
  -halo {0.54 0.54 0.54 0.54} -grid_over_boundary
add_pdn_stripe -grid kept -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_stripe -grid kept -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_connect -grid kept -layers {M4 M5}
add_pdn_connect -grid kept -layers {M5 M6}
add_pdn_connect -grid kept -layers {M6 M7} -cut_pitch 0.078
