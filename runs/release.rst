Release run: the closure's last misses and release 1.0
=======================================================

The release run is ``make signoff`` in a fresh clone with an empty build
folder, at commit 83e6b84, on 8 threads (``NUM_CORES=8``), as one command from
start to end. It took 230 minutes (20:08 to 23:59), of which detailed routing took about 50 and the ECO stage about 70. Two earlier tries did not finish and are
recorded below, since their figures decided the last fixes.

Tries
-----

.. list-table::
   :header-rows: 1

   * - Try
     - Commit
     - How far
     - What it decided
   * - first release try
     - b970b3f, pulled to d1be2d2 before its ECO stage
     - GDS, the sign-off extraction and part of the views; the machine was
       replaced before the sign-off command ran
     - project's own timing on its sign-off extraction: setup +2.7 ps at SS,
       hold -1.6 ps at FF into ``u_kept/ram[0]`` ``wd_in[51]``, clock pin slew
       over 60 ps at TT on 18 pins (worst about 153 ps at
       ``u_sampler/u_arbiter/c_sample[169]``)
   * - second try
     - ad1e37c (leaves at most 20 um across, SRAM hold margin in the ECO)
     - detailed routing; stopped by hand at 20:05 to take the leaf move in
     - its clock stage, read below
   * - release run
     - 83e6b84
     - sign-off, own checks and view check
     - this record

Clock pin slew
--------------

Three different fixes were tried on the clock pins over 60 ps at TT.

- Closure run: a copy of each clock gate for every separate cluster of its
  registers. The worst pin fell from 183.9 ps to 87.3 ps, and 30 pins stayed
  over.
- First release try: clock nets routed on M4 to M7, since the leaf wires had
  run on M2 and M3 at more than twice the resistance that the tree builder
  assumed. 18 pins stayed over, but the worst grew to about 153 ps.
- Release run: the worst pins all sat on two leaves of
  ``u_sampler/u_arbiter/c_clk``. In the second try's clock stage, with the
  cluster diameter held to 20 um, the leaf buffer
  ``clkbuf_4_2__f_u_sampler/u_arbiter/c_clk`` still stood at (36.3, 64.5) um,
  east of the west ``u_tile`` SRAM column (x 16.5 to 33.2 um), and its ten
  registers at x 2.2 to 7.8 um, 57 um away on the other side. The tree
  builder leaves a leaf buffer at its topology point, not at its loads.
  ``cts_post.tcl`` now moves every leaf buffer that stands more than 10 um
  from the centre of its registers beside them. On the same placement, the
  estimate at TT (placement wires, the flow's clock wire values):

.. list-table::
   :header-rows: 1

   * - Clock stage
     - Leaf buffers over 10 um from their registers
     - Pins over 45 ps at TT (estimate)
     - ``c_sample[169]`` at TT (estimate)
     - Setup and hold after the stage's repair
   * - second try (no move)
     - 9 (worst 56.8 um)
     - 11
     - 57.2 ps
     - +0.004 ps, +10.0 ps
   * - with the move (same placement, 4 threads)
     - 0 (38 moved)
     - 1
     - 12.7 ps
     - +0.004 ps, +10.0 ps

The one pin left over 45 ps in the estimate, ``u_iou/stage_valid[6]`` at
76.6 ps, is a register hung on the trunk net ``clknet_2_1_0_clk_regs``, whose
``BUFx8`` also drives ten balancing buffers over 112 x 44 um. The move does not
touch it.

In the release run 1 of 9,767 clock pins stays over 60 ps at TT, and it is
that trunk register::

    OPEN  clocks  14 of 16 items passed
          fail slew/func/TT: 87.225 ps (at most 60), u_iou/stage_valid[6]$_SDFF_PN0_/CLK;
          1 of 9767 pins over

The other 17 pins of the first release try are under 60 ps. A leaf buffer of
its own for a register on a trunk net is the next fix and was not run.

SRAM write-data hold
--------------------

In the first release try the ECO stage repaired hold to its 10 ps margin on
its own extraction, and after the reroute from the guides one SRAM write-data
pin (``u_kept/ram[0]`` ``wd_in[51]``) read -1.6 ps at FF in the sign-off
extraction. The ECO session now sets 25 ps of hold uncertainty at the clock
pins of the ten SRAMs (the SDC has 10 ps), so that paths into the SRAMs are
repaired to 25 ps. The SDC for sign-off is unchanged.

Before its repair the ECO stage read setup -29.5 ps and hold -23.8 ps (the
SRAM uncertainty included) on its own extraction. It resized 39 cells, added
2 buffers for setup and 1,089 hold buffers, and routed clean after removing
every signal wire (0 violations after the sixth iteration). In sign-off, hold
is met at every corner and setup misses by 4.0 ps on one input::

    OPEN  slack  35 of 36 items passed
          fail setup/func/SS: -0.003988 ns (at least 0), crop_tready to
          u_sampler/u_output/crop_tdata[52]$_DFFE_PP_/D; 10 of 19896 endpoints miss,
          by 0.01545 ns in all

The path holds three hold buffers from the ECO's repair, ``hold23862`` ahead
of the port buffer, ``hold23863`` and ``hold23889``, which add about 92 ps
between the port and the register. The hold repair keeps setup above zero
on its own extraction, with the new nets unrouted, and the reroute took the
last 4 ps. A hold repair that keeps a setup margin is the next fix and was
not run.

Five worst setup paths at SS (func) and hold paths at FF (func) in sign-off::

    setup SS   -4.0 ps  crop_tready -> u_sampler/u_output/crop_tdata[52]
               -2.4 ps  crop_tready -> u_sampler/u_output/crop_tdata[2]
               -2.2 ps  crop_tready -> u_sampler/u_output/crop_tdata[14]
               -2.1 ps  crop_tready -> u_sampler/u_output/crop_tdata[6]
               -1.4 ps  crop_tready -> u_sampler/u_output/crop_tdata[57]
    hold FF     8.2 ps  u_sampler/u_arbiter/c_sample[47] -> u_sampler/u_arbiter/b_sample[47]
                9.1 ps  u_iou/s06_area_sum[24] -> u_iou/s10_area_sum[24]
                9.3 ps  u_decoder/product_sum[4] -> u_decoder/area[0]
                9.3 ps  u_iou/s01_kept_height[2] -> u_iou/s02_kept_height[2]
                9.4 ps  u_iou/s10_offset_top[18] -> u_iou/s02_kept_height[2]

Result
------

The sign-off command in the run gave SIGNOFF FAIL: 25 checks passed, slack
and clocks were open, and ``rebuilt`` failed because the committed views were
those of the closure layout. After ``make views-commit``, ``signoff run
--only rebuilt`` passed (4 of 4). The checkout was then moved to commit
c8d9725 (the rebuilt views, this run's ``runs/signoff.csv`` and the new
pending rows; no flow input changed), and ``signoff run -j 15 --record`` on
the same build folder gave, in 12 minutes::

    SIGNOFF OPEN shad_rroi (not signed off): 26 passed; open: slack, clocks;
    not applicable: lock, frozen, antenna, levels, faults, record

with the same figures in ``runs/signoff.csv``. ``lock`` is not applicable in
a clone outside the project's workspace. The project's own checks all passed on the
final layout: scan shift through 16 chains (9,765 flops), reset with no
unknown output (``scan_out 0000``), decision latency 21 cycles in RTL and
netlist, SLVT 1.8% of cells, register fanout at most 17 after placement,
IoU stage spread 141.0 ps, floorplan and routing-layer targets, and
``make views-check`` (worst port of every interface within 3.1 ps of the
flat sign-off slack at each corner).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run
   * - Setup at SS / TT / FF (func)
     - -4.0 / +83.4 / +123.8 ps
   * - Hold at SS / TT / FF (func)
     - +26.1 / +16.8 / +8.2 ps
   * - Clock pins over 60 ps at TT
     - 1 of 9,767 (87.2 ps)
   * - Port registers to the mean arrival
     - pass in the clocks check
   * - Slew, capacitance, fanout
     - pass (13 of 13)
   * - Routing, DRC, LVS
     - pass
   * - Static IR drop
     - 2.42% VDD, 1.90% VSS
   * - Workload power at TT
     - 61.9 mW, of it 42.4 mW SRAM
   * - Wire length
     - 566,946 um

Hold buffers, cells, area and power
-----------------------------------

Hold buffers are counted by instance name in the final netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Closure run (pre-ECO)
     - Release run
   * - Hold buffers in the final netlist
     - 18,054
     - 4,448 (2,573 repair, 1,875 scan)
     - 4,653 (3,264 repair, 1,389 scan)
   * - Cells (final netlist)
     - 125,710
     - 113,157
     - 112,580
   * - Cell area (sign-off)
     - 15,880 um2
     - 14,918 um2
     - 14,831 um2
   * - Workload power at TT
     - 61.7 mW
     - 62.9 mW
     - 61.9 mW

The clock stage's stitch put 8,813 of 9,749 scan links (90.4%) on one leaf
net, and its scan hold pass added 1,389 buffers. The ECO's SRAM margin added
most of its 1,089 hold buffers.

Not done
--------

- The setup miss on ``crop_tready`` and the trunk clock pin stay open, each in
  ``signoff/pending`` with its next fix. Neither fix was run.
- The ECO stage reroutes every signal net from the guides, which moves slack
  by a few picoseconds on paths that it did not touch. That is why it keeps
  margins, and it is the cause of the setup miss above.
- ``tie_split.tcl`` still leaves a single-load tie at a folded inverter's
  place. The ECO stage moves such ties (14 in this run), and the cause is not
  fixed.
- The clock stage's latency balancing ended with the ``clk`` group means
  173.8 ps apart (closure run 144.5 ps). It was not investigated.
- No metal density fill was run, and no ATPG patterns were generated.
