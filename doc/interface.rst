Shad-RROI interface
===================

Shad-RROI takes score-sorted candidate boxes, decodes them into oriented boxes,
drops every candidate that overlaps an already kept box too much, and crops each
kept box out of an eight-channel INT8 feature tile into a 7 x 7 grid of bins.
This note gives everything that is seen at the ports and registers. The
arithmetic of the rotated IoU and of the sampler is specified in the plan
(sections "Rotated IoU arithmetic" and "Sampler arithmetic"), and the Python
reference model in ``model/`` computes it bit for bit.

Ports
-----

All stream interfaces are AXI4-Stream: a beat moves on a rising edge of ``clk``
where ``tvalid`` and ``tready`` are both high. Inputs are sampled and outputs
are driven by registers at the boundary. The ready inputs ``crop_tready`` and
``kept_tready`` drive only the output register stage.

======================  ====  =====  =====================================================
Port                    Dir   Width  Use
======================  ====  =====  =====================================================
``clk``                 in    1      core clock, 1.0 GHz
``rst_n``               in    1      core reset, active low, asynchronous at the pin
``box_tdata``           in    128    candidate box beat
``box_tvalid``          in    1
``box_tlast``           in    1      last beat of a frame's candidates
``box_tready``          out   1
``feat_tdata``          in    64     one pixel of eight channels
``feat_tvalid``         in    1
``feat_tlast``          in    1      not used, see "Feature write"
``feat_tready``         out   1
``crop_tdata``          out   64     one bin of eight channels
``crop_tvalid``         out   1
``crop_tlast``          out   1      last bin of a crop
``crop_tready``         in    1
``kept_tdata``          out   64     kept-box record beat
``kept_tvalid``         out   1
``kept_tlast``          out   1      last beat of a frame's kept list
``kept_tready``         in    1
``cfg_clk``             in    1      register port clock, 200 MHz, asynchronous to ``clk``
``cfg_rst_n``           in    1      register port reset, active low, asynchronous at the pin
``cfg_req``             in    1      request level
``cfg_we``              in    1      1 for a write
``cfg_addr``            in    8      byte address
``cfg_wdata``           in    32
``cfg_rdata``           out   32
``cfg_ack``             out   1      acknowledge level
``scan_en``             in    1      scan shift enable, 0 in functional mode
``scan_in``             in    16     scan chain inputs
``scan_out``            out   16     scan chain outputs, 0 while ``scan_en`` is 0
======================  ====  =====  =====================================================

Either clock may run below its rated frequency, in any ratio to the other.

Frame sequence
--------------

A frame has two phases.

- Suppression. The candidates of the frame arrive on the box input in score
  order, and the beat with ``box_tlast`` ends the frame. Each candidate is
  compared with the kept boxes in list order. A candidate that no kept box
  suppresses is appended to the kept list and sent on the kept-box output. The
  list holds at most 128 boxes. Once it is full, the remaining candidates of
  the frame are accepted and dropped without a comparison.
- Cropping. After the frame's last decision the kept-box output sends its end
  record, and the block runs one crop pass for each channel group. The passes
  start when the end record is queued. Neither output waits for the other.
  Each pass waits for a complete feature tile, replays the kept list in list
  order, sends 49 bins for every kept box, and frees the tile when it has read
  its last sample.

A frame ends when its end record and its last crop beat have both been sent. A
frame that sends no crop beat ends once its end record has been sent and its
passes have freed their tiles.

The frame's threshold, group count and gain are copied from their registers when
the frame's first box beat is accepted, so a register write takes effect from
the next frame. ``box_tready`` is low from the acceptance of a frame's last beat
until the frame ends. The next frame therefore never shares the kept list or
the frame registers with the previous one.

The order of decisions, appends and crops is fixed by these rules, and no
output depends on how the block schedules its internal pipelines.

Box input
---------

===========  =====  ==========  =======================================================
Bits         Width  Field       Format
===========  =====  ==========  =======================================================
[15:0]       16     ``acx``     anchor centre x, signed, 4 fraction bits (Q12.4), pixels
[31:16]      16     ``acy``     anchor centre y, signed Q12.4
[47:32]      16     ``aw``      anchor width, unsigned, 4 fraction bits
[63:48]      16     ``ah``      anchor height, unsigned, 4 fraction bits
[71:64]      8      ``aangle``  anchor angle code, angle = code x 180 / 256 degrees
[83:72]      12     ``dx``      signed, 10 fraction bits, in anchor widths
[95:84]      12     ``dy``      signed, 10 fraction bits, in anchor heights
[101:96]     6      ``wexp``    width exponent index
[107:102]    6      ``hexp``    height exponent index
[115:108]    8      ``dangle``  signed angle code offset
[127:116]    12     ``score``   unsigned; 0 marks a beat that carries no candidate
===========  =====  ==========  =======================================================

A beat with score 0 carries no candidate, so an empty frame is one such beat with
``box_tlast`` set. Scores are not checked for order.

The box decoder gives the oriented box (all arithmetic on integers, ``>>`` an
arithmetic shift that rounds toward minus infinity):

- ``cx = sat16(acx + ((dx * aw) >> 10))`` and ``cy = sat16(acy + ((dy * ah) >> 10))``,
  where ``sat16`` clamps to the signed 16-bit range.
- ``w = min((aw * EXP[wexp]) >> 8, 0x1FFF)`` and ``h = min((ah * EXP[hexp]) >> 8, 0x1FFF)``,
  with ``EXP[i] = floor(256 * exp((i - 32) / 16) + 0.5)``.
- ``angle = (aangle + dangle) mod 256``.
- ``area = (w * h) >> 4``, unsigned, 4 fraction bits of square pixels.
- ``cos = floor(4096 * cos(pi * angle / 256) + 0.5)`` and
  ``sin = floor(4096 * sin(pi * angle / 256) + 0.5)``, signed 14-bit (Q1.12).

The decoded box is the kept-list entry and has 128 bits: ``cx`` [15:0], ``cy``
[31:16], ``w`` [47:32], ``h`` [63:48], ``area`` [91:64], ``cos`` [105:92],
``sin`` [119:106] and ``angle`` [127:120].

Suppression
-----------

The kept box ``k`` suppresses candidate ``c`` when ``256 x I > T x (A_c + A_k - I)``,
with ``T`` the frame's threshold (Q0.8), ``A`` the area fields and ``I`` the
fixed-point intersection area of the two oriented boxes. ``I`` and its rounding
are given in the plan ("Rotated IoU arithmetic") and by ``model/iou.py``. A
candidate is kept when no box of the list at the time of its comparison
suppresses it, so the result is the same as comparing it with the kept boxes
one by one in list order.

Kept-box output
---------------

Each kept box is sent as two beats when it is appended, in list order. After
the frame's last decision an end record of two beats follows, and its second
beat carries ``kept_tlast``. A frame with no kept box sends only the end record.
Box beats never carry ``kept_tlast``.

===========  ========================================================================
Beat         Bits
===========  ========================================================================
box, first   [15:0] ``cx``, [31:16] ``cy``, [47:32] ``w``, [63:48] ``h``
box, second  [7:0] ``angle``, [19:8] ``score``, [26:20] list index, [55:28] ``area``, other bits 0
end, first   all bits 0
end, second  [27:20] kept count (0 to 128), [63] 1, other bits 0
===========  ========================================================================

Feature write
-------------

A tile is 64 x 32 pixels of eight INT8 channels, written as 2,048 beats in raster
order (x fastest). Channel ``c`` of a pixel is in byte ``c`` of the beat. The tile
is complete after its 2,048th beat, and ``feat_tlast`` is not used.

The block has one tile buffer. ``feat_tready`` is high while the run bit is set
and the buffer is free or being loaded. Once complete, the tile is held until a
crop pass has used it, and ``feat_tready`` stays low until that pass has read
its last sample. A tile may be written at any time, so the first tile of a frame
is normally loaded during the frame's suppression phase.

Every frame consumes exactly its group count of tiles, one for each pass, even
when its kept list is empty. A pass over an empty list waits for its tile and
then frees it without reading. A frame whose group count is 0 consumes no tile,
and a tile loaded during such a frame is kept for the next frame.

Crop output
-----------

Each pass sends the crops of kept boxes 0 to K - 1 in order, 49 beats a box.
Bins go in row-major order within the box's own frame: bin row ``j`` (along the
box height) and bin column ``i`` (along the box width), ``i`` fastest, starting
at the corner nearest ``(-w/2, -h/2)`` in box coordinates. Channel ``c`` of the
bin is byte ``c`` of the beat, as a signed INT8. The 49th beat of each box carries
``crop_tlast``.

Each bin is the average of 2 x 2 bilinear samples, scaled by the frame's gain
and requantized to INT8 with round-to-nearest-even and saturation. Samples
outside the tile read as zero. The sample positions and every rounding are
given in the plan ("Sampler arithmetic").

Register port
-------------

The register port is a four-phase handshake on ``cfg_clk``:

1. The requester sets ``cfg_addr``, ``cfg_we`` and ``cfg_wdata`` and raises
   ``cfg_req``. These must stay unchanged until ``cfg_ack`` rises.
2. The block performs the access in the core domain and raises ``cfg_ack``.
   After a read, ``cfg_rdata`` holds the register's value while ``cfg_ack`` is
   high. After a write it holds 0.
3. The requester lowers ``cfg_req``, and the block lowers ``cfg_ack``.
4. A new request may start once ``cfg_ack`` is low.

``cfg_ack`` rises at most five ``cfg_clk`` cycles plus three ``clk`` cycles after
``cfg_req`` rises, outside resets (28 ns at the rated clocks). ``cfg_clk`` may
stop outside a reset. The core does not need it, and an access in progress
completes when it runs again.

Registers
---------

Addresses are byte addresses of 32-bit registers. Every byte address not in the
table, unaligned ones included, is unmapped. Unmapped addresses read 0 and
ignore writes. Writes to read-only registers are ignored. Bits not listed read 0.

=======  ===========  ====  ==========  =================================================
Address  Name         Type  Reset       Fields
=======  ===========  ====  ==========  =================================================
0x00     CTRL         RW    0x00000000  [0] RUN: enables ``box_tready`` and ``feat_tready``
0x04     STATUS       RO    0x00000000  [0] frame busy, [1] crop phase, [2] tile complete,
                                        [15:8] kept count
0x08     THRESHOLD    RW    0x00000080  [7:0] IoU threshold ``T``, Q0.8
0x0C     GROUPS       RW    0x00000001  [7:0] channel groups a frame (0 to 255)
0x10     GAIN         RW    0x00000100  [15:0] requantizer gain, unsigned Q8.8
0x14     CONFIG       RO    see text    [2:0] sampler lanes, [15:8] kept-list capacity (128)
0x18     FRAMES       RO    0x00000000  [15:0] frames completed since reset, wrapping
0x3C     ID           RO    0x53520100  block identifier
=======  ===========  ====  ==========  =================================================

Clearing RUN stops the acceptance of new beats on both inputs from the next cycle,
and work in progress still finishes. A tile load that clearing RUN interrupts
keeps its beats and goes on when RUN is set again.

The STATUS fields are:

- [0] frame busy: set from the acceptance of a frame's first box beat until the
  frame ends (see "Frame sequence"), which is also when FRAMES counts it.
- [1] crop phase: set from when the frame's end record is queued until the frame
  ends, with any group count.
- [2] tile complete: set from a tile's 2,048th beat until its pass frees it.
- [15:8] kept count: boxes appended to the list so far in the current frame
  (their records may still wait at the kept-box output), between frames the
  last frame's count, and 0 after a core reset.

Resets
------

Each reset clears only its own domain. Control registers have resets and
datapath registers have none, so data fields of idle outputs are not defined
until the first beat after a reset.

``rst_n`` clears the whole core domain: the frame, the kept list count, the tile
buffer state, the output queues and every core register, so after a core reset
RUN is 0 and both readies stay low until software sets it again. The pin passes
a two-flop synchronizer and one more register in each unit. Counting rising
edges of ``clk`` from the first one at which ``rst_n`` is sampled low, the
readies and valids of the four stream interfaces are low from the third edge on,
and the units' state is cleared at the fourth. A beat accepted before the readies
fall is lost. After ``rst_n`` rises, the units work from the fourth ``clk`` edge
on, counting the first edge that samples it high as the first, with RUN at 0.

``cfg_rst_n`` clears the register port's own logic and the core-side half of the
handshake (its request synchronizer and acknowledge register), which it reaches
through its own synchronizer into ``clk``. It does not change any core register.
After ``cfg_rst_n`` rises, the register port works from the fourth ``cfg_clk``
edge on, counted the same way. An access that is in progress when ``cfg_rst_n``
falls may or may not have taken effect. While the core-side copy of
``cfg_rst_n`` is low the core serves no request. A request that stays high
through the reset is served once after it.

During a core reset the acknowledge can fall but never rise. A request held
across a core reset is therefore served exactly once, after the reset ends, and
an access that was already acknowledged is not repeated.

Both pins are asynchronous. ``rst_n`` must stay low for at least 4 cycles of
``clk``, and ``cfg_rst_n`` for at least 4 cycles of ``cfg_clk`` and 4 of ``clk``,
with both clocks running. These lengths let every synchronizer sample the pin
low at least twice, and one reset cycle clears every pipeline and handshake of
the domain.

Scan
----

The block has 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``. Every
chain starts and ends on a ``clk`` flop. The 64 ``cfg_clk`` flops form one run
inside one chain, entered and left through a lockup latch clocked by the
launching flop's clock. The chain lengths are listed in *Shad-RROI integration
notes*.

In shift mode ``scan_en`` is 1 and the tester drives one scan clock of at most
100 MHz on both ``clk`` and ``cfg_clk``, from one source and in phase at the
pins. The links between the two domains are timed as synchronous paths under
that clock. Each ``scan_out`` is gated by ``scan_en`` at its pin and driven
through a port buffer, so it reads 0 in functional mode and is known after
reset.

Requests that meet
------------------

=========================================  ============================================
Case                                       Outcome
=========================================  ============================================
Register write during a frame              takes effect from the next frame
Two writes to one register                 served in request order, one at a time
Kept-list append and the next read         the next candidate is compared with the
                                           appended box; candidates never overlap
Samples that need one tile bank            the arbiter stalls one lane a cycle; the
                                           bin values do not depend on the order
Tile write during a crop pass              impossible, the tile is single-buffered
                                           and ``feat_tready`` is low
Next frame's first beat during cropping    held off by ``box_tready``
``rst_n`` during a register access         see "Resets"; served once after the reset
``cfg_rst_n`` during a register access     see "Resets"; served once after the
                                           reset if the request stays high
=========================================  ============================================
