Shad-RROI implementation plan
=============================

Shad-RROI is the rotated-region crop and suppression engine of the edge vision
NPU. It takes score-sorted candidate boxes, decodes them into oriented boxes,
suppresses every candidate whose rotated IoU with an already kept box exceeds a
threshold, and crops each kept box out of an eight-channel INT8 feature tile
into 7 x 7 bins of 2 x 2 bilinear samples. It is one flat ASAP7 hard macro,
closed at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C), of about 100,000
synthesized cells at one lane and ten SRAM macros. The SoC carries two instances, one per NPU core.

What is seen at the ports and registers is specified in *Shad-RROI
interface*. This plan adds the arithmetic, the units and pipeline,
the memories, the clocks and resets, the floorplan, the power grid and the
sign-off targets.

Targets
-------

====================================  ===============================================
Target                                Value
====================================  ===============================================
Clock ``clk``                         1.0 GHz, setup uncertainty 30 ps, hold 10 ps
Clock ``cfg_clk``                     200 MHz, asynchronous, four-phase handshake
Corners                               setup at SS, hold at SS and FF, 5% OCV
Box input                             450 ps input delay
Feature write                         400 ps input delay
Kept-box output                       450 ps output delay
Crop output                           650 ps on ``crop_tready`` and on data and valid
Register port                         2.5 ns each way on ``cfg_clk``
Scan shift                            16 chains, 100 MHz, 4.0 ns port budgets
Threshold voltage                     SLVT at most 32% of cells, LVT unrestricted
Suppression decision                  at most 24 cycles after the kept-list read,
                                      equal in RTL and netlist
Register fanout after placement       at most 24 loads on a datapath register
IoU stage slack spread after routing  at most 150 ps
Static IR drop                        at most 3% on each rail
Sustained rate                        one eight-channel crop every 128 cycles at two
                                      lanes (256 / LANES)
Outline                               rectangle 3:2, 54% starting utilization
====================================  ===============================================

Operation
---------

A frame runs in two phases, suppression and cropping, as *Shad-RROI interface*
describes. We keep the phases apart in time. The box input closes from a frame's
last beat until the frame ends, so the kept list, the SRAM read ports and the
frame registers have one user at a time. The first tile of a frame can still be
written during suppression, because the tile buffer has its own state.

The sustained rate is read as that of a crop pass over a loaded tile, since a
tile load (2,048 beats) cannot scale with the lane count. The workload run
measures the cycles from the edge that sends the frame's end record to the last
beat of the first pass, divided by the kept count (``crop_cycles``), and the
same over all eight passes with the tile loads included (``frame_crop_cycles``).
A pass needs 196 samples a box, so two lanes take at least 98 cycles a crop. We
aim the pass at 112 cycles or less, which leaves 14 cycles a box for bank
collisions and box changes. Seven tile loads of 2,048 cycles over 1,024 crops
add 14 cycles a crop, so the frame figure then stays within 128 as well.

Units
-----

One module per file. Cell figures are first estimates for two lanes and are
replaced by the trial synthesis in ``runs/``.

======================  ==========================================================  =======
Module                  Function                                                    Cells
======================  ==========================================================  =======
``box_decoder``         anchor and deltas to centre, size and angle; exponent       3,000
                        table; area; sine and cosine
``nms_scheduler``       frame control, candidate sequencing, pair issue every       1,500
                        fourth cycle, decisions, appends, kept-box output
``iou_unit``            rotated IoU pipeline and threshold test                     22,000
``kept_list``           two 128 x 64 SRAMs                                          300
``sampler``             hierarchy of the crop path below
``crop_scheduler``      pass and group control, step vectors of each box            2,500
``grid_generator``      sample positions by fixed-point addition                    1,000
``feature_tile``        eight 256 x 64 banks, write steering, tile state            800
``bank_arbiter``        bank conflicts, grants, read addresses, 512-bit crossbar    4,000
``bilinear_lane``       6-bit weights, eight channels (one per lane)                5,000
``bin_accumulator``     bin sum, gain, round to nearest even, saturation            2,500
``crop_output``         output FIFO and output register stage                       1,000
``reg_file``            core registers and the core half of the handshake           800
``cfg_port``            ``cfg_clk`` front end of the register port                  400
wrappers                ``sram_256x64``, ``sram_128x64``, ``clock_gate``,
                        ``sync_2ff``, ``reset_sync``
======================  ==========================================================  =======

The sizing parameter is ``LANES`` in ``rtl/shad_rroi_pkg.sv`` (1 to 4, planned
2). A count above two is taken only where the grant-rule model meets the scaled
rate of 256 / LANES cycles a crop. The trial synthesis gave about twice the
cells estimated above (96,600 at one lane, with 18,000 in the lane and 12,000 in
the requantizer), so we set ``LANES = 1``, the count nearest to 50,000 placed
cells. One lane needs 196 cycles a crop on the workload, against 256.

Size
~~~~

The first estimate of about 50,000 placed cells was too low by half, and the
plan is corrected to the measured size of about 100,000 synthesized cells at one
lane, with the function unchanged. The IoU unit alone needs its fixed-point
rotated intersection at one pair every fourth cycle at 1.0 GHz, and its
carry-save and Booth trees take half of the logic. The lane and the requantizer
carry the eight INT8 channels of every bilinear sample. Neither can shrink
without missing the suppression rate or the crop rate. The limits file plans
100,000 cells for the size check. The table gives the synthesized cells of the
frozen RTL by unit (first full pass, ``1_synth.odb``, buffers and tie cells
counted apart).

============================  ===================  ========
Unit                          Instance             Cells
============================  ===================  ========
``iou_unit``                  ``u_iou``            46,233
``bilinear_lane``             ``lane[0]``          15,234
``bin_accumulator``           ``u_accumulator``    12,292
``crop_scheduler``            ``u_scheduler``      6,553
``box_decoder``               ``u_decoder``        2,829
``grid_generator``            ``u_grid``           2,747
``bank_arbiter``              ``u_arbiter``        2,183
``crop_output``               ``u_output``         1,522
``nms_scheduler``             ``u_nms``            981
``reg_file``                  ``u_regs``           388
``feature_tile``              ``u_tile``           337
``cfg_port``                  ``u_cfg``            163
``kept_list`` and resets                           35
total without buffers                              91,498
buffers and tie cells                              7,790
============================  ===================  ========

Placement, the clock tree, scan and timing repair bring the placed count to
about 125,000 (first full pass), of which hold buffers were about 18,600.

Suppression scheduling
~~~~~~~~~~~~~~~~~~~~~~

The scheduler takes one candidate at a time. It issues the pairs of the
candidate with kept entries 0 to N - 1, one every fourth cycle, and the IoU unit
returns each decision 22 cycles after its read. A suppressing decision ends the
candidate. Decisions still in flight for it carry its sequence tag and are
dropped. When all N decisions keep the candidate, it is written to entry N and
sent on the kept-box output, and only then does the next candidate start. This
costs the pipeline latency once a candidate but makes an append and a later
read of the same entry impossible to reorder.

.. include:: iou.rst

.. include:: sampler.rst

Memories
--------

================  ===================  =====  ===============  ===================
Instance          Macro                Count  Size (um)        Use
================  ===================  =====  ===============  ===================
``u_sampler.u_tile``  ``fakeram_256x64``   8      16.72 x 42.00    feature tile
``u_kept``        ``fakeram7_128x64``  2      16.72 x 21.60    kept list
================  ===================  =====  ===============  ===================

Both macros have their pins on the left edge on M4 and a typical timing view
only, so sign-off derates them by 10%. Their clock-to-output is 218 ps and
their setup 50 ps, which with the derate leaves about 700 ps of logic after a
read and 900 ps before a write. The wrappers hold chip enable low while
``scan_en`` is high. The kit's simulation model of the 256 x 64 macro ORs its
writes into the array and the 128 x 64 one is an empty stub, so the bench and
the sign-off simulations use the models in ``tb/models``.

Clocks and resets
-----------------

=============  ============  ==============  =========================
Clock          Period func   Period shift    Uncertainty hold / setup
=============  ============  ==============  =========================
``clk``        1.0 ns        10 ns           10 / 30 ps
``cfg_clk``    5.0 ns        10 ns           10 / 50 ps
=============  ============  ==============  =========================

The register port crosses between the clocks by a request and acknowledge
handshake. ``cfg_port`` registers the request, address, write enable and data
on ``cfg_clk``. The request level reaches the core through a two-flop
synchronizer, and address and data are held stable while it is high, so they
cross as qualified data. The acknowledge comes back through a two-flop
synchronizer, and the read data holding register crosses qualified by it.
Crossing paths are bounded by a maximum delay of 1.0 ns.

Every flip-flop is a scan flip-flop (SDFH), which has no reset pin, so both
resets are synchronous after their synchronizers. Each pin passes two flops in
its own clock, and each unit registers the result once more, so that no reset
net spans the die in one cycle and every unit of a domain leaves reset on the
same edge. The readies and valids of the stream ports are ANDed with their
unit's reset register, so they fall one edge before the unit's state is
cleared and no port accepts a beat that the reset then drops.

The minimum reset length follows from the synchronizer. A pin held low for two
periods is sampled low by at least one edge, and one cycle of synchronous reset
clears every pipeline valid, pointer and handshake of the domain. We specify
four periods of the pin's own clock to leave margin for the asynchronous
sampling. The core copy of ``cfg_rst_n`` is sampled by ``clk``, so ``cfg_rst_n``
must also last four ``clk`` periods, whatever the ratio of the clocks.

Timing budgets
--------------

Port budgets count from the mean clock arrival at the registers, and every
port has a register at the boundary. The register-to-port and port-to-register
paths therefore leave the following for wire and buffers at SS.

==============  ============  ======================================
Interface       Budget        Left in a 1,000 ps cycle
==============  ============  ======================================
Box input       450 ps in     520 ps after setup and uncertainty
Feature write   400 ps in     570 ps
Kept output     450 ps out    about 450 ps after clock-to-output
Crop output     650 ps        about 250 ps after clock-to-output
``crop_tready`` 650 ps in     320 ps for the output stage and FIFO
Register port   2.5 ns        about 2.3 ns in a 5 ns ``cfg_clk`` cycle
==============  ============  ======================================

``crop_tready`` drives only the output register stage and the FIFO read
pointer, and the sampler stalls on the FIFO's registered fill level.

Floorplan
---------

The outline is derived from the first synthesis of the full RTL and then frozen.
Starting utilization is defined as (synthesized cell area + macro area) / core
area, at 54%. The macros take 8 x 16.72 x 42.00 + 2 x 16.72 x 21.60 = 6,340 um2.
At the first estimate of 7,000 um2 of cells, the core is 24,700 um2, so a 3:2
die of 198 x 132 um with a 2 um core inset (core 194 x 128 um). The flow
recomputes the die from the synthesis area report. The regions below guide
macro and pin placement and the reading of the placement picture::

   north: cfg_* middle, kept_* east half
   +------------+---------------------------------+------+---------+
   | box input, | iou_unit                        | kept | nms,    |
   | decoder    | candidate from the west,        | list | regs,   |
   |            | kept entry from the east        | x2   | cfg     |
   +------+-----+-----------------------+---------+------+---------+
   | feat | B0 ch B1   B4 ch B5 | arbiter, lanes,  | bin acc,        |
   | steer| B2 ch B3   B6 ch B7 | grid, scheduler  | crop FIFO       |
   +------+---------------------+------------------+-----------------+
   west: box_* north half, feat_* south half    east: crop_* middle
   south: scan_*, clk and rst_n under the arbiter


- Feature tile: the eight banks stand in two pair columns, each pair facing a
  shared pin channel of about 14 um (left bank mirrored, right bank unmirrored),
  two banks high. The channel serves 2 x 139 pins and about five hold buffers
  an input. Read data leaves east on M6 over the macros, which block M1 to M4
  only, about 360 wires on about 650 M6 tracks a bank row, so M6 straps over
  the banks are kept sparse and M6 overflow is read at global route.
- Kept list: the two 128 x 64 SRAMs are stacked against the north edge of the
  core with their pins facing west toward the IoU unit. The stack is 43.2 um
  tall, so the north band is at least 44 um.
- The IoU unit sits between the decoder (west) and the kept list (east), and the
  lanes between the banks and the crop output.
- Pins: about 445 signal pins. The west edge takes 198 (box and feature), the
  north edge 141 (register port and kept output), the east edge 67 (crop
  output) and the south edge 35 (scan, ``clk`` and ``rst_n``).
- Every row segment, short ones beside macros included, has a tap within 30 um.

Power grid and clock tree
-------------------------

- M1 and M2 followpin rails, M5 vertical and M6 horizontal straps, M5 macro
  grids over the SRAMs' M4 pins, M7 vertical, M8 horizontal and M9 vertical
  straps. The block's supply pins are its M9 straps. Signals use M1 to M7.
- The strap pitch comes from the IR analysis, at most 3% static drop on each
  rail at the workload's power, with 1.5 mW for each 256 x 64 macro and 1.0 mW
  for each 128 x 64 macro.
- The ``clk`` tree starts from the south edge under the arbiter, clear of the
  banks. SRAM clock pins hang on the register tree, and clock gates sit beside
  their registers. Registers on port paths arrive within 30 ps of the mean.

Scan
----

Sixteen chains are stitched by placement after the flip-flops are swapped to
SDFH. A chain that passes from ``cfg_clk`` to ``clk`` flops gets a lockup latch
(``DLLx1``). Synchronizer stages are kept together as pairs inside a chain, so
no chain ends on a first stage. Clock gates are the kit's ICG behind
``clock_gate``, with the test enable on ``scan_en``.
