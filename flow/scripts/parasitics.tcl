# Wire parasitics for every stage (LAYER_PARASITICS_FILE): the platform's estimates, with two changes.
source [file join $::env(PLATFORM_DIR) setRC.tcl]

# The clock tree is routed on M5 and above (19 mohm/um against the platform's 51 for clocks), so clock
# wires are estimated as M5.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops power grid analysis. They carry the supply
# straps only; the values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
