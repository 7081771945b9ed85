Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each row gives the failing case, what was changed and the test or
run that shows the fix. Rows R1 to R18 come from the first review of the plan
and N1 and N2 from a second reading of it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With 128 kept boxes and eight groups the single tile buffer costs 2,048
       cycles a group, about 16 cycles a crop that a per-pass figure hides.
       Row-order sampling also finished bins out of output order for half of
       the angles.
     - serious
     - The rate is taken per pass over a loaded tile, with the whole-frame
       figure printed beside it. The pass is aimed at 112 cycles or less. Bins
       are visited in output order and the arbiter may take the samples of the
       current and next bin in any order.
     - bench ``test=workload`` (``crop_cycles``, ``frame_crop_cycles``);
       the grant-rule model in ``model/sampler.py``
   * - R2
     - A frame with no detections cannot end without a box, an empty pass never
       frees its tile, and a group count of zero never ends.
     - serious
     - A score-0 beat carries no candidate. A pass ends when its box index
       reaches the kept count, tested before the first box, and still consumes
       its tile. Zero groups skip the crop phase.
     - bench ``test=mixed`` (empty frame, all-suppressed frame, zero groups)
   * - R3
     - A core reset with a request and acknowledge high drops the acknowledge
       while the request is still high, so the request is served twice. With
       both resets at minimum length the core can serve a random request.
     - serious
     - The core-side request synchronizer and acknowledge register are reset by
       ``cfg_rst_n`` brought into ``clk``. During a core reset the acknowledge
       can fall but never rise, and the core serves nothing while its copy of
       ``cfg_rst_n`` is low.
     - bench reset runs in every ``cfg_clk`` cycle of a register access, each
       reset alone and both together
   * - R4
     - Pairs at cycles 0 and 4: stage 6 loads its valid, then stage 5's valid
       falls and gates stage 6 off, so one pair is decided up to four times.
       From a random start a gated valid never sees reset.
     - serious
     - Valid, tag, pointer and state registers stay on the free-running clock.
       Only datapath registers are gated.
     - four-state reset simulation, gate-level simulation from random starts,
       IoU unit bench (one decision a pair, fixed latency)
   * - R5
     - Raising the group count during a frame's second pass makes the frame
       take the next frame's tile. A threshold write during suppression splits
       one candidate's pairs between two thresholds.
     - serious
     - Threshold, group count and gain are copied into frame registers when the
       frame's first box beat is accepted.
     - bench ``test=registers`` and ``test=mixed`` (writes in mid-frame)
   * - R6
     - The first stage table left a read-only stage, a corner-sum stage and a
       register-only decision stage far from the critical stages, a spread of
       380 ps or more that a fixed latency cannot repair.
     - serious
     - Stages are cut by delay. Offsets are taken on the SRAM output, corner sums
       are folded into the product tree and the compare into the threshold
       stage, so no stage is a register alone.
     - IoU stage-spread script, from placement on and after routing
       (150 ps limit)
   * - R7
     - 33 products of about 16 x 14 bits take 25,000 to 38,000 cells unshared,
       and hold buffers, repair and the clock tree take the placed count to
       60,000 or more at two lanes.
     - serious
     - Each product group is shared over two cycles, since a pair comes only
       every fourth cycle. ``LANES`` is set against the placed count and the
       outline is recomputed from the first synthesis.
     - first synthesis and placement cell counts in ``runs/``
   * - R8
     - At three lanes the grant rule gives 80 to 97 cycles a crop against a
       scaled target of 85, and four lanes cannot reach 64.
     - minor
     - A lane count above two is taken only where the model meets 256 / LANES.
     - rate of the grant-rule model at the chosen count
   * - R9
     - With a latency of 19 or 23 cycles the first edge after a decision is a
       read slot, so a waiting candidate reads entry N one edge before its
       write.
     - minor
     - The scheduler takes one candidate at a time and starts the next only
       after the append has been written, so no read can pass a write.
     - bench ``test=mixed`` (short lists, back-to-back kept candidates)
   * - R10
     - At a fraction of zero the complement weight is 64, which needs 7 bits.
     - minor
     - The fraction has 6 bits and the complement weight 7 bits.
     - ``mixed`` case boxes whose samples fall on integer positions
   * - R11
     - Stitching by location can end a chain on the first stage of the
       ``rst_n`` synchronizer, which the crossings check fails.
     - minor
     - Synchronizer pairs are stitched as fixed pairs inside a chain.
     - crossings check and the scan target script (after scan stitching)
   * - R12
     - A box port that leaves reset one cycle before the scheduler takes a beat
       that the scheduler then clears.
     - minor
     - Every unit of a domain registers its reset once, so all leave reset on
       the same edge.
     - bench access in the first cycle after each reset
   * - R13
     - After a core reset alone the readies open at once and a frame runs on
       reset values of the registers.
     - minor
     - Both readies stay low until RUN is set again.
     - bench core reset in mid-traffic
   * - R14
     - The average of four INT8 values with unit weights can never saturate, so
       the requantizer's saturation branches stay uncovered.
     - minor
     - A Q8.8 gain register is applied before rounding.
     - ``mixed`` case gains 0x4000 and 0x0010, coverage
   * - R15
     - The 14 um row rule was taken from another kit. ASAP7's tap cells serve
       as end caps and sign-off asks for a tap within 30 um.
     - minor
     - Channels are about 14 um for pins and hold buffers, and the placement
       check judges taps.
     - ``signoff run --early`` on the placed database
   * - R16
     - ``clk`` at the middle of the south edge fell under a bank, and the
       43.2 um kept-list stack did not fit a 42 um band.
     - minor
     - ``clk`` and ``rst_n`` sit under the arbiter, and the north band is at
       least 44 um.
     - floorplan target script
   * - R17
     - M5 and M7 are vertical, so only M6 carries read data east over the
       banks, about 360 wires on about 650 tracks a bank row.
     - minor
     - M6 straps over the banks are kept sparse, and M6 overflow is read at
       global route.
     - global-route congestion report in ``runs/``
   * - R18
     - With the synchronizer, ``feat_tready`` stays high 2 to 3 cycles after
       the reset pin falls.
     - minor
     - The interface note gives the edges from the pin to the readies falling,
       and the bench checks from there.
     - bench reset runs
   * - N1
     - Frame A's last beat is accepted and its last candidate still needs about
       400 cycles of pairs. Frame B's first beat, accepted at once, reloads the
       frame registers, so A's candidate is judged against B's threshold and
       A's crop phase is skipped or requantized with B's gain.
     - serious
     - ``box_tready`` stays low from the acceptance of a frame's last beat until
       its end record and its last crop beat have been sent, so frame
       registers change only between frames.
     - bench ``test=mixed`` and ``test=registers`` (settings written for the
       next frame while the current one still runs)
   * - N2
     - With eight groups and no kept box, the number of tiles the frame takes is
       open. Tiles the DMA sent for it are taken by the next frame, or the
       block waits for tiles that never come. A tile sent during a frame with
       zero groups has no stated owner.
     - serious
     - Every frame consumes exactly its group count of tiles, even with an
       empty list. A pass waits for its tile and frees it on ending. A tile
       loaded during a zero-group frame is kept for the next frame.
     - bench ``test=mixed`` (empty frame with eight groups, zero-group frame
       followed by a frame that uses the held tile)
