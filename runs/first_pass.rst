First full pass: routing, GDS and sign-off
==========================================

We took the frozen RTL (commit "IoU: offsets saturated after the stage-1
register") from synthesis to GDS in variant ``base`` with ``make final`` at 8
threads, and ran ``signoff run signoff/shad_rroi.toml --record`` on the result.
The clock stage is the one described in ``clock_stage.rst``.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 3 min
     - 99,278 cells (``synth_cells``), no SLVT
   * - Placement and repair
     - 17 min
     - 57% utilization, register fanout 18 at most
   * - Clock stage
     - 14 min
     - 807 balancing and 9,435 scan hold buffers, then 9,174 hold buffers from
       repair; setup -0.16 ps, hold +19.1 ps (wire estimates)
   * - Global route and repair
     - 22 min
     - no overflow (M2 44.4%, M6 14.3%); setup +0.013 ps, hold +20.0 ps
   * - Detailed route
     - 74 min
     - 17,586 violations after the first pass, 1 left after 64 iterations
   * - Fill, final report, GDS
     - 6 min
     - 125,700 cells, 22,369 um2 of cells, 62% utilization

Sign-off
--------

24 checks pass and 4 fail, each listed in ``signoff/pending``. The run's main
figures are in ``runs/signoff.csv``, which ``signoff run --record`` writes::

    SIGNOFF FAIL shad_rroi (not signed off): 24 passed; failed: routing, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - One path fails: ``scan_in[7]`` into ``u_cfg/cfg_rdata[23]/SI``, -102 ps
       in func and -3.60 ns in shift at SS. Chain 7 starts on a ``cfg_clk``
       flop while the port is timed against ``clk``, so the path falls under
       the 1 ns bound between the clocks. All other setup paths meet (worst
       ``clk`` path +9.9 ps at SS) and hold meets in both modes at every
       corner (worst +6.7 ps).
   * - electrical
     - 312 pins over the 320 ps slew limit at SS after detailed routing
       (worst 697 ps in an x-slab tree of the IoU unit), and ``scan_in[7]``
       without a port buffer.
   * - clocks
     - 40 of 9,766 clock pins over 60 ps of slew at TT (worst 183.9 ps, on a
       leaf of ``lane[0].grant_clk``). The gate's registers lie in two clusters
       about 70 um apart, the gate went to their middle, and the leaf buffer
       stands at x = 82 um while its registers sit at x = 10 to 25 um. Port registers lie within 20 ps of
       the mean arrival (461.6 ps at SS).
   * - routing
     - One M4 spacing marker between ``kept_read_data[0]`` and the pin of
       ``u_kept/ram[1]``.
   * - ir
     - Passes: 2.67% on VDD and 1.98% on VSS, worst at the kept-list SRAM,
       fed over the block pins on M9.
   * - power
     - 61.7 mW on ``test=workload`` at TT, 42.4 mW of it the SRAMs' stated
       power.
   * - equiv, rtl, gatesim, crossings, lvs, drc, structure
     - Pass. ``rtl`` rests 446 of 31,005 compare points on random cycles.
   * - mutants
     - Pass. A new survivor sits in the offset limit compare that moved into
       stage 1 (``iou_unit.sv`` line 124).

The project's own checks on the final layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scan_shift_check.sh`` on ``6_final.v``
     - Passes: 16 chains of 610 to 611 flops, 9,765 scan flops
   * - ``decision_latency.sh`` on ``6_final.v``
     - Passes: 21 cycles in RTL and in the netlist
   * - ``reset_x_check.sh`` on ``6_final.v``
     - Fails on ``scan_out`` only, which now carries each chain's last flop
   * - ``vt_share.py`` on ``6_final.v``
     - Passes: SLVT 2.1% (2,642 of 125,700)
   * - ``stage_spread.tcl`` on ``6_final.odb`` with the sign-off SS SPEF
     - Passes: 130.2 ps (stage 19 +144.6 ps, stage 14 +14.5 ps)
   * - ``register_fanout.tcl`` on ``3_place.odb``
     - Passes: 18 loads at most
   * - ``check_floorplan.tcl`` on ``6_final.odb`` with chains
     - Passes

``check_floorplan.tcl`` first stopped on the routed database, at a wire call
that does not exist in this OpenROAD; it now walks each wire with
``dbWireDecoder``. ``decision_latency.sh`` first stopped because the final
netlist is flat; it now takes the top-level ``decision_valid`` net there.

Not done: the ECO stage that would repair slew on the routed database, buffer
``scan_in[7]`` and reroute the one marker; restitching chain 7 so that it
starts on a ``clk`` flop.
