# The flow times the functional constraints with scan_en free, so that shift paths (scan enable and scan data) get hold repair too.
set ::scan_en_free 1
source [file join $::env(SHAD_RROI_SDC_DIR) shad_rroi_func.sdc]

# scan_en only changes between shift and capture, so its paths get the 6 ns that the 10 ns shift clock leaves after the 4 ns port budget, in both domains.
set_max_delay 6000 -from [get_ports scan_en]

# Scan data moves only at the 100 MHz shift clock, where the shift mode times its setup. The flow drops those
# setup checks and keeps the hold checks, so that shift paths still get hold repair.
set scan_data [get_pins -quiet -hierarchical */SI]
if {[llength $scan_data]} {
  set_false_path -setup -to $scan_data
}
