Sampler arithmetic
~~~~~~~~~~~~~~~~~~

The sampler turns each kept entry into 196 sample positions, reads their taps
from the tile banks, interpolates eight channels per sample, sums the four
samples of every bin and requantizes the sum to INT8. ``model/sampler.py``
computes every step below bit for bit (``crop_box``), and its ``pass_cycles``
follows the RTL cycle by cycle. The unit testbench checks both.

Pipeline
^^^^^^^^

==========================  ==================================================================
Unit                        Work
==========================  ==================================================================
``crop_scheduler``          pass control, kept-list read one box ahead, serial setup of the
                            step vectors (32 cycles from the read to the vectors)
``grid_generator``          four position accumulators, one per sample of a bin, one bin a cycle
``bank_arbiter``            decode stage, window of two bins, grants, bank addresses, crossbar
``bilinear_lane``           lane registers, edge differences, horizontal products, vertical
                            products
``bin_accumulator``         two bin slots, a queue of three complete sums, a requantizer of
                            four stages
``crop_output``             FIFO of complete beats and the output register stage
==========================  ==================================================================

A sample granted in cycle *g* has its read address captured by the banks and
its crossbar selects registered at edge *g* + 1, the lane registers load at
*g* + 2, the edge differences at *g* + 3, the horizontal products at *g* + 4
and the vertical products at *g* + 5, and the sum reaches its bin slot at
*g* + 6. A complete bin moves to the queue one cycle later, in bin order. The
requantizer takes one channel group a cycle (two groups of four channels at
two lanes) through four stages: the group's sums, the products with the gain
bytes, the rounding and the saturation. The beat is written into the FIFO
three cycles after the last group is read from the queue.

Sample positions
^^^^^^^^^^^^^^^^

Positions are signed with 16 fraction bits (Q13.16, 29 bits), in pixels. The
entry gives ``cx`` and ``cy`` (Q12.4), ``w`` and ``h`` (bits 12 to 0 of each
field, 4 fraction bits) and ``cos`` and ``sin`` (Q1.12). The step vectors are

- ``du = (R(w, cos), R(w, sin))``,
- ``dv = (R(h, -sin), R(h, cos))``,

where ``R(s, t) = (s * (t * 299593) + 2**21) >> 22``. Here 299593 is
round(2**22 / 14) and equals the sum of 8**k for k = 0 to 6, so ``t * 299593``
is formed by Horner's rule in six shift-and-add steps. The product with the
13-bit size is a serial multiply, one size bit a step, and the rounding adds
half an LSB before the shift (round half up). The result is in units of
2**-16 pixel. ``dv`` uses the negated sine inside the rounding, so its x part
is not the negation of a rounded product.

The first sample is ``p0 = (c << 12) - ((13 * (du + dv)) >> 1)`` in each
coordinate, with ``>>`` an arithmetic shift. Sample (a, b) of bin (i, j) is at
``p0 + (2i + a) du + (2j + b) dv``. The setup writes the four positions of bin
(0, 0), the bin step ``2 du`` and the row wrap ``2 dv - 12 du``, and the grid
generator adds the step (or the wrap after column 6) to all four accumulators
once per bin. The additions are exact, so the positions equal the closed form.

Over 20,000 random entries, including sizes of 0x1FFF and centres at the ends
of the range, the largest step error against the real-valued ``w / 14`` was
2.4e-5 pixel and the largest position error 2.5e-4 pixel, 1.6% of the 1/64
pixel weight step. The largest position magnitude is about 2,530 pixels, well
inside the 4,096 of Q13.16.

Taps and weights
^^^^^^^^^^^^^^^^

A sample at (px, py) has ``x0 = px >> 16`` and ``fx = (px >> 10) & 63``, and
likewise ``y0`` and ``fy``. Its taps are (x0, y0), (x0 + 1, y0), (x0, y0 + 1)
and (x0 + 1, y0 + 1). A tap outside 0 to 63 by 0 to 31 reads 0 and uses no
bank. Tap (x, y) is in bank 4 (y mod 2) + (x mod 4) at word 16 (y >> 1) + (x >> 2),
so a sample's taps are always in four different banks.

The crossbar delivers the taps by row parity and column parity, which needs a
two-way select per 64-bit tap. The lane restores the order with ``x0`` and
``y0`` parity and computes, per channel,

- ``top = (64 - fx) p00 + fx p10`` as ``64 p00 + fx (p10 - p00)``, 15 bits,
- ``bottom`` likewise from the second row,
- ``v = (64 - fy) top + fy bottom`` as ``64 top + fy (bottom - top)``, 20 bits.

The difference form equals the weighted form exactly and needs one 6-bit
multiplier per lerp instead of a 7-bit and a 6-bit one. At ``f = 0`` the
weight 64 is the shift, so no weight is ever wider than the fraction. ``v`` is in
units of 1/4096 and lies in -524,288 to 520,192.

The lane never forms ``bottom`` itself. To keep each stage to one subtraction
or one multiply, the first stage registers the edge differences
``p10 - p00``, ``p01 - p00`` and ``(p11 - p01) - (p10 - p00)`` (9, 9 and 10
bits), and the second forms ``top`` and

``bottom - top = 64 (p01 - p00) + fx ((p11 - p01) - (p10 - p00))``

side by side. The two terms can exceed 16 bits, but their sum lies in
-16,320 to 16,320, so the sum is formed modulo 2**16. The third stage forms
``v``.

Bins and requantization
^^^^^^^^^^^^^^^^^^^^^^^

Bins leave in row-major order, i fastest, 49 beats a box, and the 49th carries
``crop_tlast``. Each bin sums its four ``v`` in 22 bits, whatever lane or order
they arrived in. With the gain ``G`` (Q8.8, unsigned) the requantizer forms
``P = S * G`` (38 bits) as two products with the gain bytes, then

- ``q = P >> 22`` (arithmetic),
- ``q = q + 1`` when bit 21 of ``P`` is set and either bit 22 or any of bits 20
  to 0 is set (round half to even),
- the result is ``q`` saturated to -128 to 127.

The shift of 22 is 2 for the average of four, 12 for the weights and 8 for the
gain. Gains of 0x4000 and 0x0010 saturate both ways on extreme tiles.

Grant rule
^^^^^^^^^^

The arbiter holds two bins, A (older) and B, with an untaken mask each, and
decodes the next bin in a stage before B. Each cycle it grants up to ``LANES``
samples:

1. The candidates are the untaken samples of A and then B, each bin in the
   order (a, b) = (0, 0), (1, 0), (0, 1), (1, 1).
2. The oldest candidate is granted.
3. Each later candidate is granted when it is compatible with every grant so
   far, until ``LANES`` grants. Two samples are compatible when every bank
   that both use is read at the same word (a shared read).
4. When A has no untaken sample left, the window shifts (B to A, the decode
   stage to B) and the next bin is decoded.

The compatibility of every pair in the window is computed when a bin enters B
and is held in registers, so the grant path is a chain of priority picks over
eight candidates. A lane that gets no grant idles for the cycle.

We first tried giving each lane a fixed share of every bin (lane 0 the samples
with b = 0, lane 1 those with b = 1), with the lanes allowed to drift apart by
up to one bin. Neighbouring samples of the two lanes then collide in runs. An
early exploration model without the pipeline gave 124 to 125 cycles a crop at
two lanes for that rule (137 with the lanes in lock step) and 101 for the
shared window, so the shared window was built.

Rate
^^^^

The figure is the number of cycles from ``crop_start`` (tile complete,
``crop_tready`` always high) to the last beat of the pass, divided by 128
boxes. The workload has centres uniform over the tile, sizes uniform from 4 to
32 pixels and angle codes uniform over 256 values. The RTL figures come from
``tests/unit/run_sampler.sh`` (with the lane count as argument for 1, 3 and 4)
and equal the model's cycle count exactly.

=====  ===============  ====================  ==========
Lanes  Target 256/L     Unit case, model      Unit, RTL
=====  ===============  ====================  ==========
1      256              196.40                196.40
2      128 (aim 112)    105.61                105.61
3      85.3             84.64                 84.64
4      64               77.50                 77.50
=====  ===============  ====================  ==========

The figures are those of one workload. At four lanes, other random workloads of
this kind come within 5% of the figure. Two lanes meet the aim of 112 with 6
cycles to spare. Three lanes meet the scaled target by a narrow margin only,
and four lanes miss it, because the window of two bins holds eight samples and
the bank conflicts among four grants rise quickly. The per-pass overhead (setup
of the first box and the pipeline drain) is under 0.4 cycles a crop.

Output FIFO depth
^^^^^^^^^^^^^^^^^

``crop_tready`` reaches only the output register and the FIFO read pointer.
The arbiter admits a bin into the window only while

``in_flight + fill < FIFO_DEPTH``,

where ``in_flight`` counts bins admitted and not yet written into the FIFO and
``fill`` is the difference of the FIFO's pointer registers. Every admitted bin
therefore owns a FIFO entry, and no bin can be lost, whatever the ready
pattern. A pop shows in ``fill`` one cycle late, which only delays an
admission. The depth sets the rate instead: with the output always ready a bin
stays in flight for its window time, the six cycles to its slot, the queue and
the four requantizer stages, about 8 bins at two lanes. The model gives, for
the workload case,

=====  ==========================  ==========================
Depth  One lane, cycles a crop     Two lanes, cycles a crop
=====  ==========================  ==========================
8      196.40                      105.61
16     196.40                      102.23 (as unbounded)
=====  ==========================  ==========================

The FIFO has 8 entries at one or two lanes. Two lanes lose about 3% to the
credit at that depth but stay inside the aim of 112. At three and four lanes
10 entries are needed, and the RTL takes 16 to keep the pointers binary.

Sum queue depth
^^^^^^^^^^^^^^^

Complete bins wait in a queue of three 22-bit sums of eight channels for the
requantizer, which takes ``4 / LANES`` cycles a bin at one or two lanes and one
cycle above. Bins are pushed in order, one a cycle. Because bin n + 2 cannot
be granted before bin n is fully granted, m further bins take at least
``(4m - 4) / LANES`` cycles of grants, which is about the time the requantizer
needs for them, so at most two complete bins can wait behind the one being
requantized. The model's largest occupancy was 2 at two lanes and 1 at the
other counts, over eight workloads and 40 passes of edge geometry. A push into
a full queue without a pop in the same cycle stops the simulation by an
assertion.

Verification
^^^^^^^^^^^^

``tests/unit/run_sampler.sh`` regenerates the cases with
``tests/unit/gen_sampler_vectors.py``, builds the testbench with Verilator and
exits non-zero on any failure.

============  ====================================================================
Case          Content
============  ====================================================================
``workload``  128 workload boxes, one pass, output always ready, tile loaded first.
              Checks every beat, the pass cycles against the model and the limit of
              112 x 128 cycles at two lanes.
``mixed``     six crop phases: edge geometry (integer positions, boxes partly and
              wholly outside, sizes 0 and 0x1FFF, extreme centres), gains 0x4000,
              0x0010 and 0xFFFF on extreme tiles, a group count of 0, an empty list
              over two groups, several passes, random ``crop_tready`` and gaps on
              the feature port.
============  ====================================================================

Each check was seen to fail once on a bad input: a changed expected beat and
``tlast``, a wrong model cycle count, a limit below the measured count, a
lane-count mismatch, and RTL copies that read one entry too many, raise
``crop_done`` early, twice or never, skip freeing the tile of an empty pass,
treat all samples as compatible, or have a one-entry sum queue.

Open points
^^^^^^^^^^^

- The trial synthesis below is a quick Yosys and ABC mapping to ASAP7 LVT
  cells without buffering, not the flow's. It gives about 50,500 cells for the
  sampler at two lanes, well above the plan's 21,800. Lanes (11,700 each) and
  the bin accumulator (15,100) are dominated by multipliers: 1,632
  partial-product bits a lane and 1,408 a cycle in the requantizer.
- The setup's serial multiply needs 32 cycles a box. This is under the
  shortest box time at two lanes (98 cycles), but at four lanes a run of
  conflict-free small boxes could wait for it.
- In a trial mapping at one lane (LVT, SS, ideal wires, fanout buffering
  only) the longest paths are the lane's vertical multiply (886 ps), its
  edge differences (820 ps) and the requantizer's gain products (811 ps).
  About 300 ps of the lane path is the buffer chain on the 6-bit weight,
  which placement should build as a tree. The grid accumulators' 29-bit add
  loop is at 902 ps.

=====================  ======  ======
Module                 Cells   Flops
=====================  ======  ======
``crop_scheduler``     5,109   655
``grid_generator``     2,706   357
``feature_tile``       294     92
``bank_arbiter``       2,559   537
``bilinear_lane`` x 2  23,418  1,342
``bin_accumulator``    15,091  1,194
``crop_output``        1,268   595
Total                  50,499  4,772
=====================  ======  ======
