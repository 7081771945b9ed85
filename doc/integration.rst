Shad-RROI integration notes
===========================

Shad-RROI is one flat ASAP7 hard macro with the top cell ``shad_rroi``. It
holds ten SRAM macros and is closed at 1.0 GHz at SS (0.63 V, 100 C). The NPU
places two instances, one per core. These notes give what the top needs to
place, power, clock, time and test the block, and the views that carry it.
The block is signed off as release 1.3 (L8, S8): ``make signoff`` from a
clean clone gave SIGNOFF PASS with setup +8.6 ps at SS and hold +7.4 ps at
FF, and the committed views are its own (V8). The figures below are those of the runs
that they name. The port registers arrive up to 35.1 ps from the mean at SS,
within the sign-off command's 50 ps and over the plan's 30 ps; see "Clocks".

Runs
----

Every table names the run its figures come from. Figures of L8, S8 and V8
replace older ones where they were read again; the rest keep the run that
they name (L2, S2 and V2 are the release 1.0 layout, L3, S3 and V3 that of
release 1.1, L4 and L5 that of release 1.2, whose views stand at commit
4227caf).

=====  ========================================================================
Run    What it is
=====  ========================================================================
L1     The first full pass's final layout, 125,700 cells (*First full pass:
       routing, GDS and sign-off*)
S1     The full sign-off run on L1, with extracted parasitics and 5% OCV
V1     ``make views`` on L1 with the extraction of S1
L2     The release run's final layout (*Release run: the closure's last misses
       and release 1.0*), ``make signoff`` from a clean clone at commit 83e6b84
S2     The full sign-off run on L2, recorded in ``runs/signoff.csv``
V2     ``make views`` on L2 with the extraction of S2, and ``make views-check``
L3     The second release run's final layout (*Second release run: a leaf for
       the trunk register, hold repair that keeps setup*), ``make signoff``
       from a clean clone at commit 7a7262c
S3     The full sign-off run on L3, recorded in ``runs/signoff.csv`` at commit
       ae2ebc2
V3     ``make views`` on L3 with the extraction of S3, and ``make views-check``
       (every interface within 3.0 ps of flat sign-off timing)
L4     The third release run's corrected layout (*Third release run: the SRAM
       pins' setup uncertainty and a threshold-voltage stage*), ``make
       signoff`` from a clean clone at commit fd8a3d8 with the
       threshold-voltage stage rerun at commit 25883a7
S4     The full sign-off run on L4 (SIGNOFF PASS, not recorded)
V4     ``make views`` on L4 with the extraction of its parasitics check, and
       ``make views-check`` against S4 (every interface within 3.0 ps)
L5     Release 1.2: the fourth release run, ``make signoff`` from a clean
       clone at commit 4227caf, which rebuilt L4
S5     The full sign-off run on L5 (SIGNOFF PASS, recorded in
       ``runs/signoff.csv``), and ``--release`` on the same build (SIGNOFF
       PASS)
V5     ``make views`` on L5, equal to V4 byte for byte, and ``make
       views-check`` against S5 (every interface within 3.0 ps)
L6     The fifth release run's final layout (not signed off),
       ``make final`` from a clean clone at commit 791c677
S6     The full sign-off run on L6 (SIGNOFF FAIL: one clock pin at 76.5 ps
       of slew at TT; not recorded)
V6     ``make views`` on L6 with the extraction of its parasitics check, and
       ``make views-check`` against S6 (every interface within 3.0 ps)
L7     The sixth release run's final layout, L6's build to detailed routing
       with the ECO stage and what follows rerun at commit 165b7e4 (trunk
       leaf groups split)
S7     The full sign-off run on L7 (SIGNOFF PASS, recorded in
       ``runs/signoff.csv``)
V7     ``make views`` on L7 with the extraction of its parasitics check, and
       ``make views-check`` against S7 (every interface within 3.0 ps)
L8     Release 1.3: the seventh release run, ``make signoff`` from a clean
       clone at commit b2e6811, which rebuilt L7 (final netlist and DEF equal
       byte for byte)
S8     The full sign-off run on L8 (SIGNOFF PASS, recorded in
       ``runs/signoff.csv``), and ``--release`` on the same build (SIGNOFF
       PASS)
V8     ``make views`` on L8, equal to V7 byte for byte, and ``make
       views-check`` against S8 (every interface within 3.0 ps)
=====  ========================================================================

Outline and placement
---------------------

The die is 237.926 x 158.600 um (37,735 um2). The core is inset by 2.052 um
on the west and east edges and by 2.160 um on the south and north edges.

- Place both instances in R0. The abstract declares no symmetry, and the grid,
  IR and DRC checks were run on R0 only.
- Put the instance origin on a multiple of 0.048 um in x and y. The M4 and M5
  pins then stay on the platform's tracks (offset 0.012 um, pitch 0.048 um in
  the block). Steps of 2.88 um in x and 8.64 um in y line up every routing
  layer from M2 to M9, and 8.64 um is a whole number of cell rows.
- The top places no cell over the block.

Pins
----

All 444 signal pins sit on the die edge, on M4 on the west and east edges and
on M5 on the south and north edges. The pin shapes are 0.084 x 0.024 um on M4
and 0.024 x 0.084 um on M5, except ``clk`` and ``rst_n``, which are 0.024 x
0.240 um. Positions are pin centres along the edge, from the south-west
corner. Pin sides come from the floorplan and are fixed. The spans are those
of L1.

=====  =====  =====  ===============================================================
Edge   Pins   Layer  Ports and span (um)
=====  =====  =====  ===============================================================
West   198    M4     ``feat_*`` at y 22.380 to 79.212, ``box_*`` at y 141.708 to 156.396
North  144    M5     ``cfg_*`` at x 111.660 to 118.956, ``kept_*`` at x 146.316 to 179.052
East   67     M4     ``crop_*`` at y 86.028 to 107.916
South  35     M5     ``clk`` at x 144.204, ``rst_n`` at x 146.124, ``scan_*`` at x 148.236
                     to 151.308
=====  =====  =====  ===============================================================

The ports, their widths and their use are listed in *Shad-RROI interface*,
section "Ports".

Supply
------

``VDD`` and ``VSS`` are the block's M9 straps, 11 of each, 1.6 um wide and
running from y = 2.151 to 156.609 um. ``VSS`` straps start at x = 3.652 um and ``VDD``
straps at x = 6.852 um, each every 21.6 um, so the straps stand in pairs 4.8 um
wide. Below them the grid has M1 and M2 rails, M5 and M6 straps with M5 macro
grids over the SRAMs, M7 vertical and M8 horizontal straps.

The top must hold every strap of both nets at the supply along its length,
since the block's IR figure was taken with ideal sources on all 22 strap
shapes. M9 is the block's top metal, so the top joins the straps from above
(V9 to its Pad straps) or runs its own M9 straps on them. The top's own drop
to the straps adds to the block's.

=============================  ============================  =====
Figure                         Value                         Run
=============================  ============================  =====
Power on the workload          61.8 mW at TT (0.70 V), of    S8
                               it 42.4 mW SRAM
Current on each net            88.2 mA                       S1
Current a strap, VDD           2.5 to 12.7 mA, 8.0 mean      S1
Current a strap, VSS           2.5 to 16.4 mA, 8.0 mean      S1
Static IR drop, VDD            2.42% (16.9 mV)               S8
Static IR drop, VSS            1.90% (13.3 mV)               S8
=============================  ============================  =====

The current of a strap is the sum over its V8 vias in the sign-off IR
analysis. The worst drop is at the kept-list SRAM ``u_kept/ram[0]``, against a
limit of 3% a rail.

Clocks
------

===========  =========  =========================  =================
Clock        Frequency  Relation                   Block uncertainty
===========  =========  =========================  =================
``clk``      1.0 GHz                               10 ps hold,
                                                   30 ps setup
``cfg_clk``  200 MHz    asynchronous to ``clk``    10 ps hold,
                                                   50 ps setup
===========  =========  =========================  =================

The two clocks must stay asynchronous at the top as well. Inside the block
every crossing passes a two-flop synchronizer or is qualified by one, and the
block's SDC bounds the crossing paths to 1 ns.

The top's tree should reach the block's clock pins early by the insertion
delay below, so that the block's registers are clocked with the top's. The
insertion runs from the pin to the mean arrival at the block's registers,
with no driver at the pin. Sign-off puts a ``BUFx4_ASAP7_75t_L`` on the pin,
which adds about 24 ps at SS to its figure. The range is the Liberty's
clock-tree path of the rising edge, from the earliest to the latest clock
sink. Port registers lie within 35.1 ps of the mean at SS, 31.8 ps at TT and
29.5 ps at FF (S8): inside the sign-off command's 50 ps, over the plan's 30 ps
at SS and TT (S4 read 47.5 ps, S3 46.7 ps and S2 42.6 ps at SS, and these
notes once called S2's figure within 30 ps in error). The latest are the tile
write-data registers behind the ``u_sampler/u_tile/write_clk`` gate
(``write_data[10]`` 35.1 ps after the mean at SS). The ranges were read on V1
and not again since.

======  ============  ============  ================  =====
Corner  ``clk``       ``cfg_clk``   ``clk`` mean in   Run
        mean (ps)     mean (ps)     S8, driven (ps)
======  ============  ============  ================  =====
SS      393.4         112.3         417.6             V8
TT      296.9         83.6          310.9             V8
FF      241.1         67.4          250.1             V8
======  ============  ============  ================  =====

The pin capacitance is 12.8 fF on ``clk`` and 3.5 fF on ``cfg_clk`` at SS.

Port budgets
------------

Every port has a register at the block boundary. The budgets count from the
mean clock arrival at the block's registers. An input may change from 0 ps
after that arrival and must be stable from its budget on. An output may
change from 0 ps after it and is valid from its budget before the next edge.
Sign-off drove every input with ``BUFx4_ASAP7_75t_L`` and loaded every output
with 10 fF. The slacks are those of the worst port of each interface at SS.

===========  ===========  ========  =========  ==============  ===============  =====
Interface    Clock        Input     Output     Input setup     Output setup     Run
                          budget    budget     slack (ps)      slack (ps)
===========  ===========  ========  =========  ==============  ===============  =====
``box_*``    ``clk``      450 ps    450 ps     204.6           150.1            S8
``feat_*``   ``clk``      400 ps    400 ps     194.0           363.9            S8
``crop_*``   ``clk``      650 ps    650 ps     8.6             105.7            S8
``kept_*``   ``clk``      450 ps    450 ps     122.5           184.5            S8
``cfg_*``    ``cfg_clk``  2.5 ns    2.5 ns     2,259.5         2,302.7          S8
===========  ===========  ========  =========  ==============  ===============  =====

In S2 the ``crop_tready`` input missed by 4.0 ps through three hold buffers
of the ECO stage; since release 1.1 the ECO stage's hold repair keeps 40 ps
of setup, and in S8 the worst ``crop_*`` input (``crop_tready``) has
+8.6 ps, the block's worst setup slack (S4: +28.8 ps). The slacks are those
that ``make views-check`` reads from the sign-off report. The ``scan_*``
ports are timed in the shift SDC. The worst hold slack of a port path in S1
is 27.1 ps on inputs and 84.4 ps on outputs at SS, and 10.5 ps and 36.9 ps
at FF.

The timing models carry these slacks, the block's OCV included, as
"Timing models" below describes.

Timing models
-------------

The Liberty models ``shad_rroi_SS.lib``, ``_TT.lib`` and ``_FF.lib`` carry
the block's own 5% OCV. A top times them with its own drivers, loads and
derates on its own cells and nets, and with no derate on the block's arcs.

- ``write_timing_model`` times the block without the SDC's derates. In the
  same session we time each port's worst setup and hold path with the
  derates and without them, on the block without the output load as the
  model is written, and add the loss of slack to that port's setup, hold
  and clock-to-output tables. Each slack is counted from the clock edge
  at the port, so the loss holds no part of the budget reference.
- Sign-off counts a port's setup budget from the late arrival of one
  register, the one ``at_mean_arrival`` finds nearest the mean with the
  clock port driven, and its hold budget from the early arrival. The views
  session names that register and gives its late and early insertion behind
  the clock pin, without the driver. A top counts the block's budgets from
  the late arrival at the model's clock pin plus that late insertion.
- We chose this over a derate at the top. A setup arc is the data path less
  the capture clock's insertion, so it is often negative (``box_tdata[41]``
  at SS has -202.9 ps), and a late derate on it would improve it. An
  integration team also expects a hard macro's model to stand for the block
  as signed off, and derates only what it builds itself. The top should set
  ``set_timing_derate -cell_delay 1.0`` (early and late) on the instances.
- The models are written without sign-off's input driver and output load,
  since ``write_timing_model`` would count both into the arcs. The top adds
  its own driver's delay into the pin capacitance and its own load. The
  setup and hold tables have no slew index, though, so the cost of the
  driver's slew in the block's first gates is added to them. It was measured
  with the sign-off driver ``BUFx4_ASAP7_75t_L`` beyond each port's first
  load pin. A weaker driver at the top costs more than that.
- The output load slows more than the block's last gate. A clock-to-output
  table's own step from the pin capacitance to the pin capacitance plus the
  SDC's 10 fF holds the last gate's delay at the new load, but not the port
  wire's, which the load at its far end slows too. We time each output
  derated with and without the SDC's ``set_load``, and each clock-to-output
  table takes that load loss less its own step. A top that applies the same
  10 fF reads the flat figure. The correction is fixed at 10 fF, so a top
  with another load gets only the table's own slope for the difference.
- The clock ports have no driver in the models, and the mean insertion in
  "Clocks" is measured without one too.
- The models are timed on the libraries that sign-off reads, which for the
  SEQ sets are sign-off's copies with the clock gates' ``when`` conditions
  removed. On L1 this changed no figure against the kit's own SEQ sets.
- The session reads the layout and the parasitics as sign-off does. It
  loads sign-off's own copy of the layout (its ``layout/final.odb``), from
  which the SPEF was extracted, and reads the SPEF with the divider the file
  declares (``|``), setting ``/`` back after each read. In ``6_final.odb``
  the tree builder's names of the 1,192 ``clknet_*`` nets under the clock
  gates carry escaped slashes (``clknet_0_u_cfg\/access_clk``), while
  sign-off's copy and the SPEF hold them plain. Read this way, every net in
  the SPEF is annotated. ``report_parasitic_annotation`` still lists 1,322
  drivers, which are outputs with no wire.
- With the functional SDC's drivers on every input, clock ports included, a
  views session gives the same arrival as sign-off at each of the 9,766
  clock sinks at SS, to 0.001 ps, and a mean ``clk`` arrival of 461.6 ps.
  Without the clock ports' driver, as the models are written, the sinks come
  24.0 ps earlier on average. At the port registers the ``clk`` sinks come
  23.9 to 27.0 ps earlier and the ``cfg_clk`` ones 10.3 ps (V1).

The clock-to-output tables serve both setup and hold at the top. They carry
the late loss, so a top's hold check on the block's outputs reads better
than flat timing by the output's late and early losses together, up to
12.9 ps at FF (V1). The top should keep that margin on hold into its
registers from the block.

The losses added to the setup and clock-to-output tables of the interface
ports (``scan_*`` aside) are these.

======  ==============  ===============  ===============  ================  ===============  ===
Corner  Input OCV (ps)  Input slew (ps)  Output OCV (ps)  Output load (ps)  Less step (ps)   Run
======  ==============  ===============  ===============  ================  ===============  ===
SS      0.9 to 37.7     2.9 to 6.5       10.6 to 34.5     25.1 to 30.1      -1.9 to +9.9     V1
TT      0.7 to 27.7     2.0 to 3.9       7.6 to 25.3      17.4 to 23.0      -0.2 to +9.2     V1
FF      0.5 to 21.0     1.4 to 2.7       5.9 to 20.1      12.6 to 21.0      +0.1 to +10.6    V1
======  ==============  ===============  ===============  ================  ===============  ===

- Output load is the derated loss of the 10 fF. Less step is what a
  clock-to-output table takes of it once its own step from the pin
  capacitance is taken off, over the rise and fall tables.
- The lowest input OCV is ``cfg_rst_n``'s.

``make views-check`` judges each model the way a top would use it. It links
the model as the one cell of a small wrapper in OpenSTA, sources the
committed functional SDC with its drivers, loads, budgets and uncertainty,
propagates the clocks and takes the block's derate off the model. With no
register in the wrapper, ``at_mean_arrival`` gives the bare clock, so the
check moves each budget to sign-off's reference register, the late arrival
at the model's clock pin plus the register's late insertion. It fails where
the views name another register than sign-off.

======  ===================================================  ===================  ===
Corner  Reference register (``clk``)                         Late insertion (ps)  Run
======  ===================================================  ===================  ===
SS      ``u_iou/s01_rotate_a[11]``                           420.1                V8
TT      ``u_iou/s10_a_x[47]``                                318.4                V8
FF      ``u_sampler/u_grid/wrap_x[14]``                      257.4                V8
======  ===================================================  ===================  ===

The worst port of each interface then reads as follows against the flat
sign-off slack, with 5 ps allowed.

========  ===================  ===================  =====
Corner    Inputs (ps)          Outputs (ps)         Run
========  ===================  ===================  =====
SS        -1.3 to +2.3         -0.0 to +3.0         V8
TT        -1.0 to +1.5         -0.0 to +2.1         V8
FF        -0.6 to +0.9         -0.0 to +0.8         V8
========  ===================  ===================  =====

- Counting from the same register closed every input, ``kept_tready``
  included, at every corner.
- The bullets below and the ``box_tready`` split were measured on V1 and
  not repeated since.
- With the load correction every output passes. The worst output of each
  interface reads 3.3 ps better than flat timing at SS, 2.3 ps at TT and
  1.2 ps at FF, and ``cfg_ack`` reads as flat. Before the correction
  ``box_tready`` read 10.2 to 10.8 ps better and failed at every corner.

We split the ``box_tready`` gap at SS in a flat session that gives
sign-off's 229.688 ps exactly, against the model in the wrapper
(239.905 ps). Its worst path launches from ``u_decoder/rst_n_q``, on the
``clk_regs`` branch of the tree, and its reference register
``u_decoder/height[3]`` sits on the main branch behind a clock gate.

==========================================  ==========  =========================================
Cause                                       Gap (ps)    Measured as
==========================================  ==========  =========================================
Output load on the port wire                +6.9        loaded arrival 752.148 ps against the
                                                        model's 745.234 ps, both derated
Clock port driver                           +3.3        driver moves the launch register
                                                        +28.8 ps, the reference +25.5 ps
CRPR                                        0.0         0.000 ps in the flat report
Sum                                         +10.2       model less flat slack, +10.217 ps
==========================================  ==========  =========================================

- Load. ``write_timing_model`` times the outputs with no external load,
  and its table adds only the last gate's delay at the new load (19.5 ps
  from the pin's 11.56 fF to 21.56 fF). The 10 fF at the far end of the
  wire from ``output6104`` also slows the wire, from 14.8 to 35.9 ps
  derated. The table cannot carry that. Unloaded, the session's arrival
  (689.947 ps) equals the raw table at the pin's own capacitance. The
  shortfall comes from the block's own paths, so the clock-to-output
  tables are corrected for it (above). ``box_tready`` at SS takes a
  derated load loss of 27.7 ps, less the table's step of 25.5 ps (rise)
  and 19.5 ps (fall).
- Clock driver. The models are timed with the clock port undriven. The
  sign-off ``BUFx4_ASAP7_75t_L`` and the port net's wire reach the
  ``clk_regs`` branch 18.6 ps after the edge and the main branch 29.3 ps
  after it, so the two branches do not move alike. A model with one clock
  pin and no clock-slew index cannot carry this, and the amount depends on
  the top's own clock driver. This is a limit of the model: with the
  sign-off driver it reads 3.3 ps optimistic on ``box_tready`` at SS.
- The other outputs have not been split. TT and FF have not been split
  either.

With the load fix in, what is left on ``box_tready`` at SS is the clock
driver's share, a limit of the model: with the sign-off driver it reads
3.3 ps optimistic. TT and FF leave 2.3 and 1.2 ps on the outputs, which we
have not split. The top should keep 3.5 ps of margin on the block's
outputs, more with a weaker clock driver than ``BUFx4_ASAP7_75t_L``.

Resets
------

=============  ===========  ======  ======================  ==============================
Pin            Clock        Active  Minimum low             At the pin
=============  ===========  ======  ======================  ==============================
``rst_n``      ``clk``      low     4 ``clk`` cycles        asynchronous, two-flop
                                                            synchronizer in ``clk``
``cfg_rst_n``  ``cfg_clk``  low     4 ``cfg_clk`` cycles    asynchronous, two-flop
                                    and 4 ``clk`` cycles    synchronizers in both clocks
=============  ===========  ======  ======================  ==============================

Both clocks must run during either reset. The block gives the reset pins no
budget, only a 1 ns bound to the first synchronizer stage, so the top may
drive them from any clock or none. What each reset clears and when the
readies fall is given in *Shad-RROI interface*, section "Resets".

Scan
----

The block has 16 scan chains, from ``scan_in[i]`` through chain ``i`` to
``scan_out[i]``, with 9,770 scan flops in all (L8). ``scan_en`` high selects
shift: every scan flop takes its scan input, the clock gates stay open and
the SRAMs are disabled. The tester drives one 100 MHz clock on both ``clk``
and ``cfg_clk``. The shift SDC gives both pins a 10 ns clock, every port a
4.0 ns budget and the clocks 100 ps of setup uncertainty. In functional mode
``scan_en`` is held low.

The chains are stitched on the built clock tree, one clock leaf after
another, so that 8,777 of the 9,754 links (90.0%) launch and capture on one
leaf net (L8). Every chain starts and ends on a ``clk`` flop. The 64
``cfg_clk`` flops form one run inside chain 7. At each change of clock a
lockup latch (``DLLx1``, transparent low, clocked by the launching flop's
leaf) holds the data for the half cycle, in both directions: ``scan_lockup_7_0``
from ``clk`` into ``cfg_clk`` and ``scan_lockup_7_1`` back. Each ``scan_in``
enters through a ``BUFx2`` port buffer beside its pin, and each ``scan_out`` is
driven by a ``BUFx2`` after an ``AND2`` of the chain's last flop and
``scan_en``, so that ``scan_out`` reads 0 in functional mode and is known
after reset. ``SDFHx1`` has only an inverted output, so a chain inverts at
every flop, which the tester's patterns allow for. The lengths below are
those of the clock stage's stitching report (``scan_chains.txt`` among the
flow's results), and the project's scan check traces the same lengths through
the final netlist.

=====  ===============================================================  ======
Chain  Length (flops)                                                   Run
=====  ===============================================================  ======
0      611                                                              L8
1      611                                                              L8
2      611                                                              L8
3      610                                                              L8
4      611                                                              L8
5      610                                                              L8
6      611                                                              L8
7      610: 411 ``clk``, ``scan_lockup_7_0``, 64 ``cfg_clk``,           L8
       ``scan_lockup_7_1``, 135 ``clk``
8      611                                                              L8
9      611                                                              L8
10     611                                                              L8
11     610                                                              L8
12     611                                                              L8
13     610                                                              L8
14     611                                                              L8
15     610                                                              L8
=====  ===============================================================  ======

The project's scan check (``scripts/scan_shift_check.sh``) shifts a pattern
through every chain of the final netlist and reads it back at ``scan_out``.
No ATPG patterns were generated.

Routing over the block
----------------------

- M1 to M7 are blocked over the whole core. In the ring between core and die
  edge only the block's own shapes are blocked, which are the pin wires and
  the ends of the rails.
- M8 and M9 carry only the block's grid. The strap pairs are 4.8 um wide every
  21.6 um (M8 horizontal from y = 3.76 um, M9 vertical from x = 3.652 um), so
  the top may route signals in the 16.8 um channels between them.
- The block has no signal wire above M7 (S1). A top wire over the block
  couples to the block's 5.8 mm of M7 signal wire, which the block's
  extraction does not see, so the top should keep clocks and its fastest
  nets off the block.

Views
-----

``make views`` writes the views of the final layout into ``build/views``
(``VIEWS_DIR``). Each timing model took 4.5 to 5.5 minutes at 4 threads, and
the three took 7.8 minutes as one-thread sessions side by side
(``make -j3 VIEWS_THREADS=1``) on L1. It needs a sign-off run on
that layout first, because the timing models and the parasitics use its
extraction, and the models its copy of the layout. ``make views-check`` compares the views with the RTL and the
floorplan, times the models at a wrapper against the flat sign-off timing
("Timing models"), and ``make views-commit`` copies the
abstract and the three models into ``views/``, where sign-off's ``rebuilt``
check holds them equal to a fresh build. A release therefore runs
``make signoff``, ``make views``, ``make views-check``, ``make views-commit``
and sign-off once more.

==========================  ================================================  =========
File                        Content                                           Committed
==========================  ================================================  =========
``shad_rroi.gds``           the final stream (``6_final.gds``) with filler    no
                            cells; no metal density fill was run
``shad_rroi.lef``           abstract: outline, signal pins on their edges     ``views/``
                            and layers, ``VDD`` and ``VSS`` on M9, M1 to M7
                            blocked over the core, M8 and M9 as the grid
                            leaves them
``shad_rroi_SS.lib``,       timing models of cell ``shad_rroi``, one corner   ``views/``
``_TT.lib``, ``_FF.lib``    a session, from the functional SDC without its
                            driving cell and load, with the block's OCV,
                            driver slew and output load losses in the port
                            arcs; supplies as pg_pins
``shad_rroi.v``             final netlist without physical-only cells         no
``shad_rroi_pg.v``          final netlist with ``VDD`` and ``VSS`` and every  no
                            instance, for the top's LVS
``shad_rroi_SS.spef``,      the sign-off extraction of the final layout,      no
``_TT.spef``, ``_FF.spef``  which its first line states
``shad_rroi_func.sdc``,     the block's constraints by mode, as committed     no
``shad_rroi_shift.sdc``
==========================  ================================================  =========

The SDCs take their port reference from the sign-off command's procedure
``at_mean_arrival`` (in ``/opt/signoff/sdc.tcl``), which picks the register
nearest the mean clock arrival of the layout being timed, so the top needs
that procedure to read them.

Estimates
---------

The SRAM macros have only a typical timing view, which sign-off uses at every
corner with a 10% derate. Paths into and out of the ten SRAMs are therefore
estimates at SS and FF, and so are the block's internal slacks that rest on
them. No port arc of the models passes through an SRAM, since every port has
a register at the boundary. The SRAMs' power is only what their views and
the limits state, 42.4 mW of the 61.8 mW (S8), so the supply currents and IR
figures above are estimates as well.
