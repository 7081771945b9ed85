# Clock nets route on M4 to M7. On M2 and M3 (46 and 36 ohm/um in the platform's estimate, against
# 19 on M5, the layer that the tree builder and every repair assume for clock wires) a leaf net of 10
# registers over 35 x 27 um reached 87 ps of slew at its far pin at TT in the closure run, against the
# limit of 60. Signal nets keep M2 to M7.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
utl::info FLW 990 "Clock nets route on M4 to $::env(MAX_ROUTING_LAYER), signal nets on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)."
