Placement at 1.0 GHz
====================

The first placement of the full design (variant ``lvt_synth``, LVT and RVT
synthesis) missed the clock by 403 ps, with 727 failing endpoints. Grouping the
failing endpoints by unit showed where the time went::

    u_sampler/lane[0].u_lane                                       231   -403.0
    u_sampler/u_output                                             128   -116.2
    u_sampler/u_accumulator                                        186   -114.4
    u_iou/s03_centre_y                                               6   -120.1
    u_iou/s01_rotate_a                                              54    -86.9

Cause and fix
-------------

- The lane's first product stage computed eight horizontal lerps in one cycle
  (``tap_q`` to ``row_q``, 1,350 ps). The lerp now spans two stages: the taps
  are reordered and their differences registered first, and the top row and the
  bottom-minus-top difference are formed in the next stage.
- The requantizer rounded, saturated and wrote the FIFO in one cycle after the
  gain products (1,049 ps into the FIFO entry). It now has four stages. The
  arbiter's bins-in-flight count already runs until the FIFO write, so no
  credit constant changed.
- The IoU stages were rebalanced in part: the area sum moved from stage 1 to
  stage 2, the y-tree operands to stage 10, and three tree ends stop at three
  rows. The decision register was renamed ``s21_keep`` so that the stage-spread
  script finds it.
- Placement now ends with ORFS's timing repair (``place_repair_timing``).

Crop values did not change (the frame cases are byte-identical), and the
one-lane rate stayed at 197 cycles a crop in the top bench.

Results
-------

=======================================  ===========  =============  ==============
Figure                                   lvt_synth    cur, placed    cur, repaired
=======================================  ===========  =============  ==============
Setup WNS at SS (ps)                     -403.0       -82.1          -2.8
Setup TNS (ps)                           -68,533      -6,419         -14.3
Failing setup endpoints                  727          224            11
Hold WNS at SS (ps)                      9.4          15.8           15.8
IoU stage spread (ps)                    not read     239.5          178.0
Largest register fanout (loads)          not read     19             19
SLVT share of cells                      0%           0%             0.2%
=======================================  ===========  =============  ==============

The repaired database has 105,070 placed cells in a die of 237.9 x 158.6 um
(outline from the synthesis: 13,133 um2 of cells and 6,340 um2 of macros at
53.9% of the core). Design area is 20,593 um2, 57% of the core.
``signoff run --early`` on it passed lock, placement (taps), sdc, constrained
and exceptions in both modes.

.. image:: place.png

Open
----

- The IoU stage spread is 178 ps at placement against a limit of 150 ps after
  routing. Stages 19 and 20 have 156 and 175 ps of slack, while stages 1, 6,
  10 and 18 are near zero.
- The hold figures are at SS with ideal clocks. Hold at FF, the clock tree,
  scan stitching and routing have not been run.
- The remaining 11 failing endpoints (worst in ``u_iou.s01_rotate_a``, the
  offsets on the kept-list SRAM output) are within the 50 ps allowed at
  placement.
