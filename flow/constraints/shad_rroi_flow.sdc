# The flow times the functional constraints with scan_en free, so that shift paths (scan enable and scan data) get hold repair too.
set ::scan_en_free 1
source [file join $::env(SHAD_RROI_SDC_DIR) shad_rroi_func.sdc]

# scan_en settles over ten functional cycles in shift, so its setup is relaxed to match the 10 ns shift clock.
set_multicycle_path 10 -setup -from [get_ports scan_en]
# Hold stays at the launch edge for the relaxed scan_en paths.
set_multicycle_path 9 -hold -from [get_ports scan_en]
