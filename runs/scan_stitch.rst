Scan stitching on the placed database
=====================================

``flow/scripts/scan_stitch.tcl`` stitched the repaired placement of variant
``cur`` (``make scan-stitch``, 4 threads, 4.8 s)::

    [INFO FLW-0920] 9776 scan flops: 64 on cfg_clk, 9712 on clk.
    [INFO FLW-0924] 5 synchronizers kept as stage pairs: u_cfg/u_ack_sync, u_cfg_reset,
                    u_core_reset, u_handshake_reset, u_regs/u_request_sync.
    [INFO FLW-0929] Placed 17 new cells: 1 lockups, 16 scan_out buffers.
    [INFO FLW-0938] Stitched 16 chains of 611 to 611 flops, 17551 um of flop-to-flop scan wire

The 64 ``cfg_clk`` flops open chain 7, and one lockup latch (``DLLx1``) on
``cfg_clk`` separates them from its ``clk`` flops. No other chain changes clock.
The shift simulation of the stitched netlist passed through every chain::

    chains: 16, longest 611, 9776 of 9776 scan flops
    scan_shift: 651 edges, longest chain 611, 0 chains wrong
    PASS scan_shift

=====================================  =============  ================
Figure at SS, placement parasitics     before         after stitching
=====================================  =============  ================
func setup WNS / TNS (ps)              -2.8 / -14.3   -17.4 / -478.1
func hold WNS (ps)                     15.8           3.9
shift setup / hold WNS (ps)            863.8 / 39.3   863.0 / 38.9
max-slew violations in shift           119            124
=====================================  =============  ================

The functional loss comes from the extra SI load on each flop output. No
repair ran after stitching, and stitching is not yet a step of the placement
target, so the committed flow still places an unstitched design. The next
placement run should call the script from the global-placement hook, so that
the resizer buffers the long scan wires before detailed placement.
