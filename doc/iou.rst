Rotated IoU unit
================

The IoU unit decides, for one candidate and one kept box, whether the kept box
suppresses the candidate. It moves the candidate into the kept box's frame,
clips it against the kept rectangle, measures the intersection ``I`` and
suppresses when ``256 I > T (A_c + A_k - I)``. A pair can be issued every
fourth cycle or later, and the decision always appears 22 cycles after
``pair_valid``.

The arithmetic is defined by the Python model ``model/iou.py``
(``iou_decide``, with every intermediate value in ``iou_trace``). The RTL
matches it bit for bit, and this section describes the same rules.

Interface
---------

============================ ===== ===================================================
Port                         Cycle Use
============================ ===== ===================================================
``pair_valid``, ``pair_tag`` 0     Pair issued, kept-list read address goes to the SRAM
``cand_box``, ``threshold``  0, 1  Held by the scheduler for both cycles
``kept_box``                 1     SRAM read data
``decision_valid``           22    Registered at the end of cycle 21
``decision_suppress``        22    Suppress the candidate
``decision_tag``             22    ``pair_tag`` of the pair
============================ ===== ===================================================

``rst_n`` is registered once inside. Only ``stage_valid``, ``stage_tag`` and
the reset register have a reset. They run on ``clk``, and every datapath
register sits behind the clock gate of its stage, enabled by the valid bit of
the stage before.

Arithmetic
----------

Frame and angle
~~~~~~~~~~~~~~~

The angle code spans 180 degrees, so a quarter turn is 128 codes. The unit
takes ``d = (angle_c - angle_k) mod 256`` and splits it into:

- ``swap = d[7] ^ d[6]``, set for differences nearer to 90 than to 0 degrees.
  The candidate's width and height are exchanged, since a rectangle turned by
  90 degrees is the same rectangle with its sides exchanged.
- ``r = d[6:0]`` as a signed 7-bit code, so ``r`` lies in [-64, 63] and the
  remaining angle in [-45, 44.3] degrees.

The centre offset ``(dx, dy) = (cx_c - cx_k, cy_c - cy_k)`` is saturated to
+-16383 (1024 px). Two boxes of at most 512 px whose centres are that far apart
on one axis cannot overlap, and a saturated offset keeps them apart. The
offset is rotated with the kept box's own ``cos`` and ``sin`` fields, and the
candidate's half extents with the tables at ``r``::

  cx' = round((dx cos_k + dy sin_k) / 2^6)         Q.10
  cy' = round((dy cos_k - dx sin_k) / 2^6)
  ax  = round(w cos_r / 2^8),  ay = round(w sin_r / 2^8)
  hs  = round(h sin_r / 2^8),  hc = round(h cos_r / 2^8)

Here ``round(x / 2^n)`` is ``(x + 2^(n-1)) >> n``. With ``f = (ax + hs,
ay - hc)`` and ``g = (ax - hs, ay + hc)`` the corners, counter-clockwise, are
``P0 = C - g``, ``P1 = C + f``, ``P2 = C + g`` and ``P3 = C - f``, each
rounded once from Q.10 to Q.8. The outline is an exact parallelogram, and
for ``r = 0`` its edges are exactly parallel to the axes.

Clipping by clamping
~~~~~~~~~~~~~~~~~~~~

The kept box is ``[-W/2, W/2] x [-H/2, H/2]``. Instead of dropping the points
outside a slab, we clamp them onto its nearer line. The clamped outline
differs from the Sutherland-Hodgman result only by runs along the clip lines,
which enclose no area, so its signed area is the intersection. Every edge
(lane ``k`` runs from ``Pk`` to ``Pk+1``) therefore keeps exactly two points
``a`` and ``b`` in each slab, and no vertex compaction is needed.

A point is on the low side when ``v + half < 0`` and on the high side when
``v - half >= 0``. For the x slab, with ``S = Pk`` and ``E = Pk+1``:

- ``a = S`` when ``S`` is inside, the clamped ``S`` when ``S`` and ``E`` are
  on the same side, otherwise the crossing with the line on ``S``'s side.
- ``b`` is formed the same way from ``E``.
- A lane with both ends on one side is vertical after the x slab.

The y slab repeats this on each lane's segment ``a`` to ``b``. Crossings are
taken from the segment start with the tables instead of a divide. Even lanes
run along ``u = (cos r, sin r)``, odd lanes along ``v = (-sin r, cos r)``:

====== =================================== ===================================
Lane   x slab: ``y = Sy + (Sx - c) m``     y slab: ``x = ax + (ay - c) m``
====== =================================== ===================================
even   ``m = -tan r``                      ``m = -cot r``
odd    ``m = cot r``                       ``m = tan r``, zero if vertical
====== =================================== ===================================

Area and decision
~~~~~~~~~~~~~~~~~

We use the trapezoid form of the shoelace, ``2A = sum (xa + xb)(yb - ya)``,
in which runs along the y lines add nothing. What is left are the four lane
segments and the runs along the x lines where a corner lies beyond ``+-W/2``::

  V  = sum over lanes of side(Pk+1) * (clamp_y(a of lane k+1) - clamp_y(b of lane k))
  2A = W V 2^4 + sum over lanes of (a'x + b'x)(b'y - a'y)       Q.16
  I  = max(0, 2A >> 13)                                          Q.4 px^2
  U  = A_c + A_k - I
  suppress = 256 I - T U > 0

``side`` is -1, 0 or +1. ``I`` is floored, and a slightly negative ``2A`` from
rounding counts as zero. ``I`` is also zero when the candidate has zero width
or height (see "Parallel edges and saturation").

Formats
~~~~~~~

========================== ======================== ======= ==================
Value                      Format                   Bits    Stage register
========================== ======================== ======= ==================
``dx``, ``dy``             signed Q.4, saturated    15      ``s01_rotate_a``
Rotation products          Q.16, Q.18, carry-save   30      ``s02_rotate_*``
Centre, half extents       signed Q.10              22, 20  ``s03_centre_*``
Half diagonals ``f, g``    signed Q.10              21      ``s05_*``
Corners                    signed Q.8               20      ``s06_corner_*``
Clip offsets               signed Q.8               18      ``s06_x_operand``
Scaled offsets (cot lanes) signed, wrapped          21      ``s10_y_operand``
x crossings                signed Q.8               20      ``s08_cross_left``
Points after the x slab    signed Q.8               18      ``s10_a_*``
y crossings                signed Q.8               18      ``s13_cross_top``
Edge sums and differences  signed Q.8               19      ``s14_edge_x``, ``s13_edge_y``
Vertical sum ``V``         signed Q.8, wrapped      19      ``s12_vertical_sum``
``2A``                     signed Q.16, carry-save  40      ``s15``-``s17_area_*``
``I``                      unsigned Q.4 px^2        27      ``s18_intersection``
``U``                      signed Q.4 px^2          30      ``s19_union``
Margin                     signed, carry-save       40      ``s20_margin_*``
========================== ======================== ======= ==================

Tables
~~~~~~

``model/gen_iou_tables.py`` writes ``rtl/iou_tables.sv`` from the model's
``TABLES``, 128 entries indexed by ``r``, rounded as ``floor(x + 0.5)``:

- ``tan r`` and ``sin r``: signed Q0.13. ``tan(-45)`` is exactly -8192.
- ``cos r``: unsigned Q1.13, 8192 at ``r = 0``. The rotation multiplier takes
  ``cos r - 1``, a 14-bit signed value, and adds ``w 2^13`` back as an addend.
- ``cot r``: magnitude as ``{e[2:0], f[10:0]}`` with value
  ``(2048 + f) 2^(e - 11)``, so every entry keeps 12 significant bits. The sign
  is the sign of ``r``. The largest magnitude is 81.47 at ``|r| = 1`` (e = 6).

Crossing products
~~~~~~~~~~~~~~~~~

Each crossing is one product with the start coordinate folded in::

  crossing = base + ((+-o' m + 2^12) >> 13)

``o`` is the point minus the clip line in Q.8. Tangent lanes use ``o' = o``
and ``m = tan``. Cotangent lanes use ``o' = (o << (e + 2))`` wrapped to 21
bits and ``m = 2048 + f``, so both kinds share one rounding point and the
tree needs no shifter. The sign of the product comes from the lane and from
the sign of ``r`` through the Booth digits.

Parallel edges and saturation
-----------------------------

- At ``r = 0`` (differences of 0 and 90 degrees) ``sin r`` is zero
  in the table, so edges parallel to a clip line have both ends at exactly
  the same coordinate, land on the same side and never use a crossing. The
  cot mantissa is forced to zero for ``r = 0`` so that the unused products
  stay defined.
- The cot table never saturates, since 81.47 fits the exponent range. Its
  largest relative error is 2.2e-4. One crossing moves along its line by at
  most the offset times that error, which bounds the area error per crossing
  by ``4.9e-5 h^2`` (0.05 px^2 for a 32 px edge, 12.8 px^2 for 512 px). The
  tangent table adds at most ``2.9e-5 w^2`` per crossing.
- Where an edge does cross a line, ``|o m|`` stays below 2^17 and ``m`` is at
  least 2^11, so a scaled offset fits 21 bits. Offsets of edges that do not
  cross may wrap, and their crossings are never selected.
- ``V`` is wrapped to 19 bits. A convex outline runs at most the kept height
  along each x line, so ``|V| <= 2 H`` (262112 in Q.8), which fits.
- A zero width or height gives zero intersection. For the kept box the slab
  has no inside, so the clamped outline collapses onto a line. A candidate of
  zero width or height is a segment that two lanes run along in opposite
  directions, each with its crossings taken from its own start corner, so
  their clipped copies differ by the table rounding and leave a sliver of up
  to about 15 Q.4 units. Stage 2 therefore flags such a candidate
  (``s02_zero_size``, before the swap), and stage 18 clears its ``I``.
- Boxes that only touch give zero intersection, because their clamped outline
  collapses onto a line. A point on the low line counts as inside and a point
  on the high line as outside.

Pipeline as built
-----------------

One pair may enter every fourth cycle, so each group of multipliers is used
in two or three consecutive cycles and idles in the others. The operands of
such a shared tree are loaded into its own register at the end of the stage
before each pass, behind a clock gate enabled by either valid bit, which keeps
the operand select out of the tree stage. Every multiplier is a radix-4 Booth
tree reduced to carry-save form (``iou_booth_tree``), resolved by a carry
propagate adder in the next stage. The y-slab and area trees stop at three
rows instead of two, and the stage after them starts with the last row of
full adders.

Two steps sit one stage away from where the arithmetic puts them, so that
the tight stages 1 and 21 hand work to stages 2 and 20:

- Stage 1 loads the offsets wrapped to 15 bits, with one flag for each
  limit (``s01_rotate_high``, ``s01_rotate_low``). The saturation select
  sits in front of the rotation trees, where the SRAM data no longer pays
  for it. The sizes of the second pass never set a flag.
- The margin tree adds out the low 8 bits of its two rows
  (``RESOLVE`` of ``iou_booth_tree``) and passes their carry out as its third
  row. Stage 20 registers the upper 32 bits of both rows and that carry
  (``s20_margin_low_carry``), and stage 21 adds only the upper bits.

We keep the carry-out adder inside the tree module. The flow maps every
module on its own, and the adders at the top of ``iou_unit`` come out near
700 ps whatever their width (30 bits in stage 19, 40 bits in stage 21), which
looks like area recovery up to the deepest top-level path. An adder after the
tree at the top level would likely be stretched the same way, further than
stage 20 can take.

Every stage register carries its cycle number in its name (``s05_`` and so
on), which the timing scripts use to group paths by stage. The decision
register holds the inverted decision (``s21_keep``), because a register
that drives an output port directly is renamed after the port in synthesis.

A stage register may be read by the four stages after it, because the next
pair cannot reach that stage earlier. Fields that live for the whole pair
(area sum, threshold, kept size, zero-size flag, table entries) are therefore copied only at
stages 2, 6, 10, 14 and 18.

===== ============================================================ ==================
Cycle Work                                                         Registers
===== ============================================================ ==================
0     pair accepted, SRAM read                                     ``stage_valid``
1     offsets and limit flags, angle difference, rotation operands ``s01_*``
2     tables, swap, area sum, zero-size flag, saturation,          ``s02_*``
      products ``dx cos``, ``dy sin``, ``-dx sin``, ``dy cos``
3     products ``w cos``, ``w sin``, ``h sin``, ``h cos``          ``s03_*``
      (limit flags clear), centre adds
4     half-extent adds                                             ``s04_half``
5     half diagonals                                               ``s05_*``
6     corners, x sides, x offsets                                  ``s06_*``
7     x crossings with ``-W/2``                                    ``s07_x_*``
8     x crossings with ``+W/2``, adds for ``-W/2``                 ``s08_*``
9     adds for ``+W/2``                                            ``s09_cross_right``
10    x-slab selection, y sides, y offsets, y-tree multipliers     ``s10_*``
11    y crossings with ``-H/2``, vertical joint rows               ``s11_*``
12    y crossings with ``+H/2``, adds for ``-H/2``, ``V``          ``s12_*``
13    adds for ``+H/2``, edge differences ``b'y - a'y``            ``s13_*``
14    y-slab selection, edge sums, area operands                   ``s14_*``
15    area tree, ``W V``                                           ``s15_area_*``
16    area tree, lanes 0 and 1                                     ``s16_area_*``
17    area tree, lanes 2 and 3, first two passes to two rows       ``s17_*``
18    ``2A`` adds, ``I`` (zero for a zero-size candidate)          ``s18_*``
19    ``U``                                                        ``s19_union``
20    margin tree ``256 I - T U - 1``, low 8 bits added            ``s20_margin_*``
21    sign of the upper 32 bits, decision                          ``s21_keep``
===== ============================================================ ==================

Multipliers: four 15 x 14 (rotation, two passes), four for the x slab and four
for the y slab (18 or 21 x 14, two passes each), one double 19 x 19 area tree
(three passes) and one 30 x 9 margin tree.

Accuracy
--------

``model/iou_error.py`` compares the model with ``iou_float``, a
double-precision clip of the two rectangles built from the same fields with
exact angles and exact areas ``w h``. Each population has 100,000 pairs
(seed 1). In the tile population both boxes have centres in a 64 x 32 tile,
sizes of 4 to 32 px and any angle. In the near population the candidate is a
copy of the kept box moved by up to 2 px, resized by up to 20 % and turned by
up to 8 codes, as NMS mostly sees.

========== ======== =========== ============= ========= ====================
Population Overlap  Max error   99.9th perc.  Mean      Mismatches at T = 128
========== ======== =========== ============= ========= ====================
tile       40,914   0.00092     0.00041       -2.3e-5   2 (0.002 %)
near       100,000  0.00315     0.00187       -6.6e-5   18 (0.018 %)
========== ======== =========== ============= ========= ====================

The largest errors come from 3 to 5 px boxes, where the truncated area
fields and the Q.4 floor of ``I`` weigh most. With Q.6 coordinates and no
guard bits the near population reached 0.0076 (max) and 0.0053 (99.9th
percentile) over 5,000 pairs. In the trial synthesis every coordinate bit
costs about 1,000 cells (26,400 cells at Q.6 and 27,300 at Q.7, against
28,500 at Q.8 before the guard bits).

Verification
------------

``tests/unit/run_iou.sh`` builds ``tests/unit/iou_unit_tb.sv`` with Verilator
and runs it on ``tests/cases/iou``, which ``model/gen_iou_vectors.py``
generates from the model. The bench checks ``s18_intersection`` and
``s19_union`` against the model, and the decision and tag exactly 22 cycles
after issue. It fails on a decision at any other time or during reset.

- 20,671 pairs: 1,410 corner cases, each at thresholds 0, 1, 128 and 255,
  12,000 random tile pairs (a third of them near duplicates), 3,000 pairs
  over the full field ranges (centres anywhere, sizes up to 0x1FFF), the
  three directed pairs of the top bench's ``mixed`` case and 14 zero-size
  candidate pairs, each at thresholds 0 and 1.
- The zero-size pairs are those whose folded outline leaves a sliver before
  stage 18 clears it: one from a top-level frame, one more at threshold 1
  and twelve from a seeded search (zero width and zero height, with and
  without the swap, one whose sliver suppresses at threshold 1 and two at
  threshold 0 only).
- Identical boxes at 11 angles and 4 sizes, containment both ways, disjoint
  and saturated offsets, edges and corners touching.
- Differences of 0 and 90 degrees (r = 0), 45 and 135 degrees, and one code
  either side of each, with candidate edges placed on the kept lines.
- Zero width and height on either box.
- The first third of the pairs back to back every fourth cycle, then gaps of
  4 to 13 cycles with some idle runs of 40.
- Outside their valid cycles the box and threshold inputs carry noise.

Synthesis trial
---------------

``scripts/iou_trial.sh`` synthesises the unit alone with yosys on the ASAP7
LVT SS libraries, buffers high-fanout nets with the resizer on a rough
placement and times the buffered netlist with ideal wires at 1000 ps. The
kept box arrives 250 ps into cycle 1 (the SRAM's clock to output is 218 ps).

=========== ==================================================================
Result      Value
=========== ==================================================================
Cells       29,846 after synthesis, 1,506 more buffers from the resizer
Flip-flops  4,003
Stages 1-21 467 to 805 ps, worst in stages 7 and 8 (x-slab tree)
=========== ==================================================================

Moving the saturation into stage 2 and the low margin bits into stage 20
changed the stages around them as follows (arrival in ps):

===== ====== ===== ===========================================
Stage Before After Change
===== ====== ===== ===========================================
1     742    653   saturation select moved out
2, 3  671    667   saturation select in front of the trees
20    650    616   low 8 margin bits added in the tree module
21    472    467   upper 32 bits only
===== ====== ===== ===========================================

The trial does not show stage 20 growing, since it flattens the design and
maps it as one. The flow keeps the modules apart, and in a synthesis run
like the flow's, with a rough placement and no timing repair, the change took
about 180 ps from the slack of stage 20 and 100 to 160 ps from stages 2
and 3.

The trees end at 610 to 805 ps. The stages holding only a carry propagate
adder (4, 5, 9, 19, 21) are the short ones at 470 to 540 ps. Stages 7, 8 and
15 to 17 moved by 30 to 110 ps against the run before with their logic
unchanged, so the spread of the trial is only a rough guide to the placed
design.
