Release 1.3: the IoU zero-size mend (fifth to seventh release runs)
===================================================================

Release 1.3 changes the IoU unit. A candidate of zero width or height
folds onto one segment (``P0 = P3`` and ``P1 = P2`` for a zero height), and
two lanes run along that segment in opposite directions, each taking its
crossings from its own start corner with the rounded tangent and cotangent
tables. The two clipped copies differ by the table rounding, so the
trapezoid sum did not cancel and stage 18 took a sliver of 1 to about 15
Q.4 units as the intersection. With ``I > 0`` the pair is suppressed at
threshold 0, and at threshold 1 where the sliver is large enough against the
union. In a top-level frame at threshold 0, candidate (382, 87, w 0, h 498,
angle 197) against kept (423, 77, 199, 191, 60) gave ``I = 1`` and
``U = 2374`` and was suppressed. In the model at threshold 1, candidate
(525, 1773, 7475, 0, 148) against kept (996, -95, 389, 144, 142) gave
``I = 15`` and ``U = 3486`` and was suppressed too.

Stage 2 now forms ``s02_zero_size`` from the candidate's width and height
(before the swap, so both orders are covered). It travels with the pair's
other fields through stages 6, 10 and 14, and stage 18 clears ``I`` with it.
The model does the same. A zero-size kept box already gave 0 through the
arithmetic: 20,000 random pairs with a zero-width or zero-height kept box
(model only, seed 3) gave no sliver. The decision stays at cycle 21.

Because the mend changes the IoU unit's netlist, release 1.3 is a new run from
synthesis, not an ECO on the release 1.2 database, which was not on this
machine.

Vectors and RTL checks
----------------------

The IoU unit vectors gain 28 pairs: the two pairs above and twelve from a
seeded search with the model (zero width and zero height, with and without
the swap, one pair whose sliver suppresses at threshold 1 and two at
threshold 0 only), each at thresholds 0 and 1. Every earlier pair keeps its
threshold, decision, intersection, union and boxes; the gaps between pairs
moved with the pair count. The locked top-level cases come out of the model
unchanged (``model/gen_cases.py`` into a scratch folder, no difference).

=====================================  ======================  ==================
``tests/unit/run_iou.sh``              RTL before the mend     RTL of commit f02dec3
=====================================  ======================  ==================
Pairs passed                           20,643 of 20,671        20,671 of 20,671
Zero-size pairs                        0 of 28                 28 of 28
=====================================  ======================  ==================

``signoff run signoff/shad_rroi.toml --only lock,design,bench,coverage,mutants
-j 6`` on the mended RTL::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 10 s
    PASS  bench        16 of 16 items passed, 94 s
    PASS  coverage     3 of 3 items passed, 97 s
    PASS  mutants      2 of 2 items passed, 339 s

Coverage 95.8% of lines and 92.0% of branches, mutants 96.7% (29 of 30) and
100% on control. The survivor is the stage-1 offset limit compare, as before.
``crop_cycles`` is 197 and ``frame_crop_cycles`` 211.

Fifth release run
-----------------

A first run at commit f02dec3 (brought to 791c677 before its ECO stage)
reached the ECO stage's detailed route and was ended with its session; its
build folder did not survive. The run recorded here is a second one:
``make final NUM_CORES=8`` in a fresh clone of commit 791c677 with an empty
build folder, from 14:09. Commit 791c677 gives the ECO stage's detailed route
12 threads of its own (``ECO_NUM_CORES``); every other stage ran on 8.
Placement and global route repeated the first run's figures exactly.

============================================  ==============  =====================
Stage                                         Finished        Release 1.2 run (min)
============================================  ==============  =====================
Synthesis, outline, floorplan                 14:16 (7 min)   7
Placement and its timing repair               14:38 (22 min)  16
Clock tree                                    14:50 (12 min)  11
Global route                                  15:15 (25 min)  19
Detailed route (0 violations)                 16:39 (84 min)  70
ECO stage (extraction, repair, reroute)       17:52 (73 min)  65
Threshold-voltage stage (6 swaps)             17:57 (5 min)   4
Fill, final report, GDS                       18:05 (8 min)   7
============================================  ==============  =====================

Figures of the stages, from the flow's logs (setup at SS, with the stage's
wire estimates or global routes):

- Placement repair: worst setup -98.9 ps before (157 endpoints, worst in
  the requantizer's accumulators), +0.04 ps after; 272 hold buffers.
- Clock tree: 9,770 scan flops (64 on ``cfg_clk``), 16 chains of 610 to 611
  flops, 1,237 balancing buffers, 1,332 scan hold buffers and 493 hold
  buffers; worst setup -0.49 ps and hold +9.5 ps after the stage's repair.
- Global route: no overflow (21.26% of the resources used); the repair took
  656 setup endpoints to +0.005 ps and added 461 hold buffers (hold +10.0 ps).
- Detailed route: 18,163 violations after the first iteration, 0 after the
  seventh, 77 minutes and 33.6 GB at peak on 8 threads.
- ECO stage, on its own extraction (the SRAM clock pins carry 25 ps of hold
  uncertainty in this stage): worst setup -31.2 ps and hold -20.5 ps, 2 slew
  violations. 12 tie cells moved beside their loads; the setup repair
  resized 60 cells and added 1 buffer, the hold repair added 25 buffers and
  stopped with RSZ-0064 at hold -6.8 ps in this stage's view (setup
  +10.2 ps). 877 cells added or resized, 1,776 nets to route again; every
  signal wire was removed and detailed routing from the guides went from
  17,989 violations to 0 in five iterations, 62 minutes and 36.9 GB at peak
  on 12 threads.
- Threshold-voltage stage: worst setup -8.0 ps and hold +5.2 ps before the
  swap; 6 cells swapped to SLVT of the same outline and pins; +10.1 ps setup
  and +5.2 ps hold after, no slew or capacitance violation (the flow's own
  extraction).

Sign-off of the fifth run
-------------------------

The steps of ``make signoff`` then ran on that build, with one step added:
the new views were copied into the clone's ``views/`` (``make
views-commit``) before the full run, since sign-off's ``rebuilt`` check
holds the committed views equal to the built ones. ``signoff run
signoff/shad_rroi.toml --only parasitics -j 3 --out build/signoff/extraction``
(18:05 to 18:12, 3 of 3), ``make views VIEWS_SIGNOFF=build/signoff/extraction``
(to 18:34), ``make views-commit``, then ``signoff run signoff/shad_rroi.toml
-j 12 --record`` (18:34 to 18:53) with ``make own-checks
FINAL_SPEF=build/signoff/extraction/parasitics/SS.spef`` beside it::

    FAIL  clocks       14 of 16 items passed, 921 s
            fail slew/func/TT: 76.518 ps (at most 60), u_iou/stage_valid[20]$_SDFF_PN0_/CLK; 1 of 9772 pins over
            fail slew/shift/TT: 76.518 ps (at most 60), u_iou/stage_valid[20]$_SDFF_PN0_/CLK; 1 of 9772 pins over
    SIGNOFF FAIL shad_rroi (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, antenna, levels, faults, record

Every other check passed, the ``rebuilt`` check among them (4 of 4). The
``lock`` check had no locked files to compare in the clone and was not
applicable. The run wrote its figures to the clone's ``runs/signoff.csv``;
that file is not taken into the tree, which keeps the record of release 1.2,
the signed-off release. The figures of this run:

=====================================  ==================================================
Figure                                 Fifth release run (release 1.3 layout)
=====================================  ==================================================
Setup, func, SS / TT / FF              +10.1 / +89.2 / +125.0 ps
Hold, func, SS / TT / FF               +19.8 / +16.8 / +6.2 ps
Setup, shift, SS                       +471.0 ps
Clock pin slew at TT                   76.5 ps at ``u_iou/stage_valid[20]``, 1 of 9,772 pins over 60 ps
Port registers to mean arrival         34.7 ps at SS, 31.4 ps at TT, 29.2 ps at FF (``clk``)
Static IR drop                         2.42% VDD (16.9 mV), 1.90% VSS (13.3 mV)
Power on the workload                  61.77 mW at TT
Cells                                  99,810 synthesized (91,955 buffers and ties aside), 114,308 in the final netlist
Cell area                              14,974 um2
Wire length                            590,060 um
=====================================  ==================================================

The own checks, on the extraction of the parasitics run, all passed:
``scan_shift`` (16 chains, longest 611, 9,770 scan flops), ``reset_x``
(``scan_out`` 0000 after reset), decision latency 21 in RTL and netlist
(limit 24), SLVT 2.6% of 114,308 cells, register fanout at most 19 loads,
IoU stage spread 144.4 ps (limit 150), and the floorplan checks clean.
``make views-check`` against this run's sign-off passed, with every
interface of the three Liberty views within 3.0 ps of flat timing.

The clock slew miss
-------------------

The pin is on ``clknet_trunk_2``, which ``clkbuf_trunk_2`` (a BUFx4 in LVT
at 143.2, 41.9 um) drives. The clock stage gives the registers on a trunk
clock net a leaf buffer of their own, one buffer for each trunk net, and on
``clknet_2_2_0_clk_regs`` it grouped three registers that lie far apart:
``u_iou/stage_valid[20]`` at (119.8, 100.4) and the core reset
synchronizer's two flops at (153.8, 23.0) and (153.4, 2.2). The buffer stands
between them, about 82 um of Manhattan distance from the IoU flop and 50 um
from the farther synchronizer flop, and the flop at the end of that wire
sees 76.5 ps of slew at TT. The step groups registers by trunk net and not
by distance. In release 1.2 no clock pin was over the limit (39.9 ps at
most).
The fifth run's layout was therefore not signed off.

A probe in OpenROAD on the sign-off run's database and TT parasitics, with
the functional SDC and propagated clocks, read the rising slew at the pin
with other drivers put in place of ``clkbuf_trunk_2`` (``replace_cell``,
wires unchanged, so only an estimate for the larger cells, which would have
to be placed again):

=========================  ===================  ========================
Driver                     Slew at its output   Slew at the IoU flop
=========================  ===================  ========================
BUFx4, LVT (as built)      49.1 ps              76.5 ps
BUFx4, SLVT                43.3 ps              72.7 ps
BUFx4f, SLVT               41.0 ps              71.2 ps
BUFx12f, SLVT              13.7 ps              57.7 ps
=========================  ===================  ========================

The wire to the IoU flop adds about 27 ps however strong the driver, so a
threshold-voltage swap, which needs no new routing, does not mend the pin,
and even the largest buffer leaves it 2.3 ps inside the limit. The mend is a
leaf buffer of its own beside ``u_iou/stage_valid[20]``, either by splitting
such groups by distance in the clock stage (a new run from the clock stage)
or by a scripted ECO on the routed database. The sixth release run (below)
took the second way.

Sixth release run: trunk leaf groups split in the ECO stage
-----------------------------------------------------------

Commit 165b7e4 gives the ECO stage (``flow/scripts/eco.tcl``, section "Clock
leaves of trunk groups") a step ahead of its repair: the registers of each
``clknet_trunk_*`` net are grouped, a register joining a group when it lies
within 25 um (Manhattan, centre to centre) of a member; the trunk leaf buffer
keeps the largest group and moves to its centre when that lies more than
10 um away, and every other group gets a buffer of the same master at its own
centre, fed from the trunk leaf buffer's input net. The new and moved buffers
are legalized with the repair's cells, and the stage goes on to repair as
before. The step was first run on the fifth run's routed database in a
session of its own (no database written), which gave the four changes below.

The fifth run's clone was brought to commit 165b7e4 (only the ECO stage's
script among the flow's inputs changed) and ``make final NUM_CORES=8`` ran
from 19:48: it reran the ECO stage, the threshold-voltage stage and the GDS,
and left synthesis to detailed routing as built. The ECO stage's detailed
route ran on 12 threads.

============================================  ==============
Stage                                         Finished
============================================  ==============
ECO stage (extraction, repair, reroute)       20:37 (49 min)
Threshold-voltage stage (10 swaps)            20:40 (4 min)
Fill, final report, GDS                       20:47 (7 min)
============================================  ==============

Figures of the stages, from the flow's logs:

- Trunk leaf groups (FLW-0988): ``clkbuf_trunk_2`` moved 40.2 um to the
  centre of the two core reset synchronizer flops, ``clkbuf_trunk_2_1`` on
  ``clock_balance_net_456`` for ``u_iou/stage_valid[20]`` (81.5 um from
  ``clkbuf_trunk_2``), ``clkbuf_trunk_1`` moved 35.2 um to
  ``u_sampler/u_grid/last_box_of_pass``, and ``clkbuf_trunk_1_1`` on
  ``clock_balance_net_965`` for ``u_iou/rst_n_q`` (35.2 um from
  ``clkbuf_trunk_1``). The other five trunk nets hold one register each, at
  most 0.5 um from their buffer.
- ECO stage, on its own extraction: worst setup -31.2 ps and hold -20.5 ps,
  2 slew violations, as in the fifth run. 12 tie cells moved beside their
  loads; the setup repair (133 endpoints) resized 60 cells and added 1 buffer;
  the hold repair (522 endpoints) added 940 buffers and reached its margin,
  hold +10.0 ps and setup +10.4 ps in this stage's view. In the fifth run the
  same repair stopped with RSZ-0064 after 25 buffers at hold -6.8 ps. 1,015
  cells added or resized, 2,025 nets to route again; every signal wire was
  removed and detailed routing from the guides went from 27,005 violations
  to 0 in seven iterations, 41 minutes and 37.4 GB at peak on 12 threads.
- Threshold-voltage stage: worst setup -15.5 ps and hold +7.2 ps before the
  swap; 10 cells swapped; +10.7 ps setup and +7.2 ps hold after, no slew or
  capacitance violation (the flow's own extraction).

Sign-off of the sixth run
-------------------------

The steps of ``make signoff`` ran on that build as in the fifth run:
``signoff run --only parasitics -j 3 --out build/signoff/extraction`` (to
20:54), ``make views VIEWS_SIGNOFF=build/signoff/extraction`` (to 21:17),
``make views-commit``, then ``signoff run signoff/shad_rroi.toml -j 12
--record`` (21:17 to 21:38) with ``make own-checks
FINAL_SPEF=build/signoff/extraction/parasitics/SS.spef`` beside it::

    PASS  clocks       16 of 16 items passed, 1072 s
    PASS  slack        36 of 36 items passed, 507 s
    SIGNOFF PASS shad_rroi: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The ``lock`` check had no locked files to compare in the clone and was not
applicable; ``record`` wrote 18 figures to ``runs/signoff.csv``, which is
taken into the tree from this run. The ``rebuilt`` check passed (4 of 4).

=====================================  ==================================================
Figure                                 Sixth release run (release 1.3)
=====================================  ==================================================
Setup, func, SS / TT / FF              +8.6 / +70.8 / +100.0 ps (SS: ``crop_tready`` to ``u_sampler/u_output/crop_tdata[24]``)
Hold, func, SS / TT / FF               +19.2 / +16.8 / +7.4 ps
Setup, shift, SS                       +474.4 ps
Clock pin slew at TT                   50.8 ps at ``u_iou/s02_zero_size``, 0 of 9,772 pins over 60 ps
Port registers to mean arrival         35.1 ps at SS, 31.8 ps at TT, 29.5 ps at FF (``clk``)
Static IR drop                         2.42% VDD (16.9 mV), 1.90% VSS (13.3 mV)
Power on the workload                  61.78 mW at TT, of it 42.36 mW SRAM
Cells                                  99,810 synthesized (91,955 buffers and ties aside), 114,444 placed
Cell area                              14,984 um2
Wire length                            590,730 um
=====================================  ==================================================

A probe in OpenROAD on the sign-off database and TT parasitics (the SPEF's
own path divider, functional SDC, propagated clocks) read 9.4 ps at
``u_iou/stage_valid[20]``, 14.9 ps at the two synchronizer flops and 9.1 ps or
less at the other trunk-net registers. The worst clock pins are on the IoU
unit's gated stage clocks: ``u_iou/s02_zero_size`` 50.8 ps and
``u_iou/s08_x_carry[51]`` 50.4 ps, both on leaf nets that the clock stage
built.

The own checks beside the sign-off failed one item: the floorplan check's
scan section read "SE of every scan flop reaches scan_en (29 do not)". Its
trace followed at most 16 buffers back from each SE pin; all 9,770 SE pins
reach ``scan_en`` through buffers, 29 of them through 17, one more than on
the fifth run's layout, since the hold repair put a buffer near the root of
the scan-enable tree. Commit 2f17a3a makes the bound 64 (it only ends a loop),
reports the deepest chain, and adds a selftest case (one SE on an undriven
net), which the check failed as it must. ``make own-checks`` then ran again
on the same build at commit 2f17a3a and passed: ``scan_shift`` (16 chains,
longest 611, 9,770 scan flops), ``reset_x`` (``scan_out`` 0000 after reset),
decision latency 21 in RTL and netlist (limit 24), SLVT 2.6% of 114,444
cells, register fanout at most 19 loads, IoU stage spread 146.2 ps (limit
150), and the floorplan checks clean (SE chains at most 17 buffers deep,
starting utilization 54.02%). ``make views-check`` against this sign-off
passed, with every interface of the three Liberty views within 3.0 ps of flat
timing. ``make selftest`` at commit 2f17a3a on the same build passed: every
own check failed on its bad input, the new ``check_floorplan_scan_enable``
case with "SE of every scan flop reaches scan_en through buffers (1 do not)".

With every check passed and nothing pending, ``signoff run
signoff/shad_rroi.toml --release -j 12 --out build/signoff/release`` ran on
the same build at commit 2f17a3a (21:40 to 21:57), beside the second own-check
run::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS shad_rroi: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Seventh release run: make signoff from a clean clone
----------------------------------------------------

The sixth run's layout was built in pieces (synthesis to detailed routing at
commit 791c677, the ECO stage and what follows at commit 165b7e4, the own
checks and ``--release`` at commit 2f17a3a), so no single ``make signoff``
from a clean checkout had given it. The seventh run is that command: ``make
signoff NUM_CORES=8`` as one command in a fresh clone of commit b2e6811 with
an empty build folder, from 22:42 to 02:36 (234 minutes). Commit b2e6811
holds the design, constraints and flow of commit 2f17a3a, with the sixth
run's views and ``runs/signoff.csv``. The ECO stage's detailed route ran on
12 threads (``ECO_NUM_CORES``), every other stage on 8.

============================================  ==============
Stage                                         Finished
============================================  ==============
Synthesis, outline, floorplan                 22:48 (6 min)
Placement and its timing repair               23:03 (15 min)
Clock tree                                    23:14 (11 min)
Global route                                  23:33 (19 min)
Detailed route (0 violations)                 00:40 (67 min)
ECO stage (extraction, repair, reroute)       01:36 (56 min)
Threshold-voltage stage (10 swaps)            01:40 (4 min)
Fill, final report, GDS                       01:48 (8 min)
Parasitics check (``--only parasitics``)      01:54 (6 min)
``make views``                                02:16 (22 min)
Full sign-off, ``-j 15 --record``             02:31 (15 min)
Own checks and ``make views-check``           02:36 (5 min)
============================================  ==============

Every stage repeated the earlier runs. The databases of synthesis to the
clock tree carry the fifth run's content hashes in the flow's logs; global
and detailed routing logged the same figures (detailed routing the same
violation count at every iteration, 27,068 after the first), with other
hashes. The ECO stage logged the sixth run's four trunk leaf changes, 940 hold
buffers, 1,015 cells changed and 27,005 routing violations after its first
iteration, and the threshold-voltage stage the same 10 swaps (+10.7 ps setup,
+7.2 ps hold). The final netlist (``6_final.v``) and DEF (``6_final.def``)
equal the sixth run's byte for byte, and the GDS differs from it only in the
date fields of its library and structure records (264 structures). The
scan stitching report (``scan_chains.txt``) is the fifth run's, and ``make
flow-picture`` on the final database gave ``runs/layout.png`` byte for byte.

The sign-off::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  clocks       16 of 16 items passed, 770 s
    PASS  routing      5 of 5 items passed, 900 s
    SIGNOFF PASS shad_rroi: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The ``lock`` check had no locked files to compare in the clone and was not
applicable. ``rebuilt`` held the committed views equal to the fresh build,
and the built LEF and Liberty files are those of ``views/`` byte for byte.
``record`` rewrote ``runs/signoff.csv`` with the 18 figures that it already
held, so the file is unchanged. Every figure of the run's report equals the
sixth run's: setup +8.6 / +70.8 / +100.0 ps and hold +19.2 / +16.8 / +7.4 ps
at SS / TT / FF, shift setup +474.4 ps, clock pin slew 50.8 ps at TT, port
registers 35.1 ps from their mean at SS, IR drop 2.42% (16.9 mV), power
61.78 mW at TT (42.36 mW SRAM), 99,810 synthesized and 114,444 placed cells,
14,984 um2 of cell area and 590,730 um of wire. The sign-off timing reports
differ from the sixth run's only in the path of the SDC file that they name.

The own checks, part of the same command, all passed: ``scan_shift`` (16
chains, longest 611, 9,770 of 9,770 scan flops, the same lengths as the
sixth run), ``reset_x`` (``scan_out`` 0000 after reset, no unknown output),
decision latency 21 in RTL and netlist (limit 24), SLVT 2.6% of 114,444
cells, register fanout at most 19 loads, IoU stage spread 146.2 ps (limit
150), and the floorplan checks clean (SE chains at most 17 buffers deep,
starting utilization 54.02%). ``make views-check`` passed, with every
interface of the three Liberty views within 3.0 ps of flat timing. ``make
signoff`` exited 0.

``signoff run signoff/shad_rroi.toml --release -j 12 --out
build/signoff/release`` then ran on the same build (02:38 to 02:55)::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS shad_rroi: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Release 1.3 is therefore commit b2e6811, from which one ``make signoff`` in a
clean checkout gave SIGNOFF PASS with every project script passing.

Not done
--------

- The cause of the spread trunk groups, the clock stage's grouping by net
  (``flow/scripts/cts_post.tcl``), is not changed; the ECO stage mends it
  after routing.
- The fifth run's layout picture was committed as
  ``runs/layout_release_1_3.png`` at commit 92f98c0 and is no longer in the
  tree.
- No metal density fill and no ATPG were run.
