Third release run: the SRAM pins' setup uncertainty and a threshold-voltage stage
==================================================================================

The second release run (*Second release run: a leaf for the trunk register,
hold repair that keeps setup*) left setup at SS 2.5 ps short on two paths
into ``u_kept/ram[0]`` ``addr_in[3]`` and ``addr_in[2]``. This run takes its
cause fix and a new stage into ``make signoff`` in a fresh clone with an empty
build folder, at commit fd8a3d8, on 8 threads. It ran from 07:41 to 11:29;
every stage up to the ECO stage's input gave the same database as the second
release run (``5_1_grt.odb`` and ``5_route.odb`` byte for byte).

Cause of the SRAM address miss
------------------------------

The second release run's record named the ECO repair's missing parasitics
(EST-0027) as the cause. Read again in a session of the flow's own, on that
run's ECO layout with its own extraction, the path from
``u_sampler/u_scheduler/kept_q[0]`` to ``u_kept/ram[0]`` ``addr_in[3]`` had
every delay of sign-off's report to 0.1 ps, hold buffers included, and
+27.5 ps of slack where sign-off read -2.5 ps. The whole difference was the
capture clock's uncertainty: sign-off's report has a line of -30 ps clock
uncertainty, the flow's had none.

The ECO stage sets a hold uncertainty of 25 ps on the ten SRAM clock pins, so
that its hold repair keeps 25 ps there. An uncertainty set on a pin replaces
the clock's at that pin for both checks, so with only the hold figure given,
the SRAM inputs were timed for setup with no uncertainty at all. The hold
repair therefore saw 30 ps more setup on every SRAM input than there was,
and its 40 ps setup margin did not hold there. The ECO stage also wrote the
pin figure into its SDC, so the stages after it read the SRAM inputs the
same way. With the pin figure taken off, the same session read -2.50 ps on
``addr_in[3]`` and -0.11 ps on ``addr_in[2]``, sign-off's figures.

Fixes
-----

- ``eco.tcl`` sets the ``clk`` setup uncertainty (30 ps) on the SRAM clock
  pins beside the 25 ps of hold, and unsets both before it writes its SDC.
- A new stage after the ECO (``eco_vt.tcl``, the ``final`` variant) extracts
  the repaired, rerouted layout in a session of its own and, where setup is
  under 10 ps in that extraction, swaps cells on the failing paths to a
  faster threshold-voltage flavour of the same cell (``repair_timing
  -sequence vt_swap -match_cell_footprint``). The stage checks that each
  changed cell keeps its outline and pin shapes, adds and removes no cell,
  and routes nothing. It reports the worst hold before and after.

On the second release run's ECO layout (with that run's SDC, pin figure
included) the stage swapped 21 cells and took the flow's worst setup from
+2.0 to +10.0 ps in about 3 minutes (side run, 4 threads); hold stayed at
+3.7 ps. Without an incremental global route open, the resizer crashed in
that session (signal 11 in ``GlobalRouter::addDirtyNet``); the stage opens
one and routes nothing in it. A first form of the stage that swapped cells
one at a time with ``replace_cell`` and judged each by ``get_property``
slacks was dropped: it took minutes a swap, and once read a worst setup of
-592 ps right after a swap that a report of the same paths did not show.

In this run
-----------

The ECO stage, with the SRAM pins' setup uncertainty restored::

    [INFO FLW-0980] Slew violations 2, capacitance violations 0, worst setup 4.1 ps, worst hold -28.9 ps.
    [INFO RSZ-0046] Found 677 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1120 hold buffers.
    [INFO FLW-0980] Slew violations 2, capacitance violations 0, worst setup 10.3 ps, worst hold 10.0 ps.

The new stage on the rerouted ECO layout::

    [INFO FLW-0971] Before the swap: worst setup 4.5 ps, worst hold 8.3 ps, slew violations 0, capacitance violations 0.
    [INFO FLW-0974] 20 cells swapped to a faster threshold-voltage flavour of the same outline and pins.
    [INFO FLW-0971] After the swap: worst setup 10.6 ps, worst hold 8.3 ps, slew violations 0, capacitance violations 0.

Two of the 20 cells are hold buffers of the ECO stage on ``u_kept/ram[0]``
address paths; the other 18 are logic in the IoU unit, the decoder and the
scheduler.

Sign-off's extraction of that layout read setup (func) +10.6 ps at SS,
+108.5 ps at TT and +144.2 ps at FF, and hold +28.3, +17.0 and +7.9 ps; shift
setup +488.2 ps at SS. The sign-off command in the run, though, gave SIGNOFF
FAIL (23 passed; failed: routing, lvs, parasitics, slack, rebuilt)::

    FAIL  routing      4 of 5 items passed
          fail opens: 54 of 113080 signal nets open: ... u_iou/net16117 (u_iou/place16118/Y on M1 ...
          does not reach u_iou/place16117/A) ...

The 54 open nets are all the nets of the 20 swapped cells: in the stage's
session the resizer needed an incremental global route open (without one it
crashed), and the database written from that session had lost those nets'
wires, though every placement and pin was unchanged. ``slack`` failed only on
its pending row, ``rebuilt`` on the views of the second release run.

Commit 25883a7 splits the stage: the resizer's session writes the list of
swaps only, and a session with neither resizer nor global router makes them
on the ECO database with ``swapMaster`` and checks that every net of a
swapped cell keeps its wire::

    [INFO FLW-0968] 20 swaps made; every net of a swapped cell keeps its wire.
    [INFO FLW-0971] Final layout: worst setup 10.6 ps, worst hold 8.3 ps, slew violations 0, capacitance violations 0.

``make final`` with that commit, in the same build folder, reran the stage
and the stages after it only (the ECO stage's inputs were unchanged); the
sign-off extraction of the corrected layout passed (``parasitics``, 3 of 3),
and ``make views`` rebuilt the hand-off views from it, which are committed.

Full sign-off of the corrected layout
-------------------------------------

In the next session the full sign-off ran on the corrected layout in the same
build, with the configuration and documents of commit cba9ac0 and the views
committed at 216a766 (``signoff run -j 6``, 15:01 to 15:37, no ``--record``;
the ``lock`` check had no locked files to compare in the run's folder and was
not applicable)::

    SIGNOFF PASS shad_rroi: 29 passed; not applicable: lock, frozen, antenna, levels, faults

=========================================  ==============================================
Figure                                     Corrected layout, full sign-off
=========================================  ==============================================
Setup (func) at SS, TT, FF                 +10.6, +109.2, +141.9 ps
Hold (func) at SS, TT, FF                  +23.5, +17.0, +7.9 ps
Setup (shift) at SS                        +483.4 ps
Clock pin slew at TT                       39.9 ps, 0 of 9,767 pins over 60 ps
Port registers to their mean (``clk``)     47.5 ps SS, 37.3 ps TT, 31.0 ps FF (at most 50)
Static IR drop                             2.42% VDD (16.9 mV), 1.90% VSS (13.3 mV)
Power on the workload at TT                62.0 mW, of it 42.4 mW SRAM
Cells placed, cell area                    112,698, 14,842 um2
DRC                                        0 markers judged (77 of 384 windows)
Mutants                                    96.7% (29 of 30), 100% control
=========================================  ==============================================

The project's own checks (``make own-checks``) then passed on the same
layout: 16 chains shift, ``scan_out`` 0000 after reset, decision latency 21
in RTL and netlist, SLVT 1.7%, register fanout 17, IoU stage spread
140.3 ps. The stage spread read the SS parasitics of the in-run sign-off
folder, extracted from the layout before the swaps were corrected (the two
differ only in the wires of the 54 nets). ``make views-check``
with ``VIEWS_SIGNOFF=build/signoff/full`` passed, every interface within
3.0 ps of flat timing (-1.3 to +3.0 ps). Run with the default sign-off folder it failed,
because that folder held the in-run report of the uncorrected layout, whose
reference register differs (``u_decoder/centre_y[5]`` against
``u_iou/s06_corner_y[28]``).

The port registers stay over the plan's 30 ps at SS and TT.

Clean-checkout run (fourth release run)
---------------------------------------

``make signoff NUM_CORES=8`` ran in a fresh clone of commit 4227caf with
an empty build folder, as one command, from 17:00 to 21:13 (253 minutes).
The ``lock`` check had no locked files to compare in the clone and was not
applicable. The stages took:

============================================  ==============
Stage                                         Finished
============================================  ==============
Synthesis, outline, floorplan                 17:07
Placement and its timing repair               17:23
Clock tree                                    17:34
Global route                                  17:53
Detailed route (0 violations)                 19:03
ECO stage (extraction, repair, reroute)       20:08
Threshold-voltage stage (20 swaps)            20:12
Fill, final report, GDS                       20:19
Sign-off extraction and views                 20:46
Full sign-off (``--record``), own checks      21:13
============================================  ==============

The ECO and threshold-voltage stages logged the same figures as the third
run::

    [INFO FLW-0980] Slew violations 2, capacitance violations 0, worst setup 4.1 ps, worst hold -28.9 ps.
    [INFO FLW-0980] Slew violations 2, capacitance violations 0, worst setup 10.3 ps, worst hold 10.0 ps.
    [INFO FLW-0982] 1139 cells added or resized, 2238 nets to route again.
    [INFO FLW-0971] Before the swap: worst setup 4.5 ps, worst hold 8.3 ps, slew violations 0, capacitance violations 0.
    [INFO FLW-0974] 20 cells swapped to a faster threshold-voltage flavour of the same outline and pins.
    [INFO FLW-0971] Final layout: worst setup 10.6 ps, worst hold 8.3 ps, slew violations 0, capacitance violations 0.

The views that ``make views`` built equal the committed ``views/`` byte for
byte (the abstract and the three Liberty files), and the recorded sign-off
gave the corrected layout's figures in the table above to the last digit,
so this run rebuilt the third run's corrected layout from committed files::

    SIGNOFF PASS shad_rroi: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    PASS scan_shift
    PASS reset_x
    PASS decision_latency
    vt_share: PASS
    register_fanout: PASS
    stage_spread: PASS
    check_views: PASS

The record went to ``runs/signoff.csv`` (setup +10.6 ps, hold +7.9 ps,
61.97 mW, 14,842 um2 of cells). The own checks read this run's own
extraction: 16 chains with 9,765 flops shift, ``scan_out`` 0000 after reset,
decision latency 21 in RTL and netlist, SLVT 1.7%, register fanout 17,
IoU stage spread 140.3 ps. ``make views-check`` put every interface within
3.0 ps of flat timing. ``signoff run signoff/shad_rroi.toml --release -j 8
--out build/signoff/release`` on the same build, from 20:46 to 21:15::

    SIGNOFF PASS shad_rroi: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Its report carries ``release`` true. This run is release 1.2.

Not done
--------

- In the session of the run, the full sign-off of the corrected layout
  (``signoff run --record``) did not fit: the final stages and the views took until 14:15. A
  partial run on that layout (``--only parasitics,slack,routing,lvs``,
  14:17 to 14:31) gave parasitics 3 of 3, routing 5 of 5 and LVS 7 of 7, and
  slack 36 of 37, failing only on its pending row ("nothing fails under the
  pending row"): setup (func) +10.6 ps at SS (``u_sampler/lane[0].u_lane/
  edge_fx[3]`` to ``top[57]``), +109.2 ps at TT, +141.9 ps at FF; hold +23.5,
  +17.0 and +7.9 ps; shift setup +483.4 ps at SS. The row is removed and
  ``signoff/pending`` is empty. DRC, electrical, clocks, IR, power, the
  rebuilt views, the own checks and ``make views-check`` were not run on
  that layout in that session (they ran in the next, above), and nothing
  was recorded in ``runs/signoff.csv``.
- The third run itself came from a clean clone at fd8a3d8 with the stage
  rerun; the fourth run, from a clean clone at 4227caf, which holds the
  corrected stage, rebuilt the same layout.
- Port registers: 47.5 ps from the mean at SS on the corrected layout and in
  the fourth run (46.7 ps in the second release run), over the plan's 30 ps;
  the late ones are behind the ``write_clk`` and ``out_clk`` gates. The cause
  of the ``write_clk`` offset is traced in *Port register skew at the clock
  and global-route stages*. Not fixed.
- No metal density fill and no ATPG were run in any of the runs.
