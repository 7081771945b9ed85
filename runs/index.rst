Runs
====

Each row is one flow run on the full design at 1.0 GHz. Timing is setup at SS
in the functional mode with the placement's wire estimates, 5% OCV and 30 ps of
uncertainty (``flow/scripts/timing_report.tcl``). Overflow is the global
placer's estimate until a global route exists. Area is the placed standard-cell
area without the macros.

.. list-table::
   :header-rows: 1

   * - Run (variant)
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - ``base``
     - LANES = 1, before the sampler and IoU retiming
     - detailed placement
     - not read
     - not read
     - not read
     - 0.37% of tiles (placer)
     - not routed
     - 96,595 synthesized
     - 12,791 synthesized
     - ``trial_synthesis.rst``
   * - ``lvt_synth``
     - same, synthesis without SLVT
     - detailed placement
     - -403.0
     - -68,533
     - 9.4
     - not read
     - not routed
     - not read
     - not read
     - ``placement.rst``
   * - ``cur``
     - commit "Sampler: lane lerp over four stages"
     - detailed placement
     - -82.1
     - -6,419
     - 15.8
     - 0.41% of tiles (placer)
     - not routed
     - 99,264 synthesized
     - 13,133 synthesized
     - ``placement.rst``
   * - ``cur``
     - same
     - timing repair after placement
     - -2.8
     - -14.3
     - 15.8
     - 0.41% of tiles (placer)
     - not routed
     - 105,070 placed
     - 14,253 placed
     - ``placement.rst``
   * - ``cur``
     - same, unstitched
     - stock clock tree and global route, stopped in repair
     - -278.6
     - -78,159
     - not read
     - 0 (global route), M6 14.4%
     - not routed
     - not read
     - not read
     - ``cts_first.rst``
   * - ``base``
     - commit "IoU: offsets saturated after the stage-1 register", balancing without the nesting rule
     - clock tree and repair, stopped
     - -1.2
     - -2.4
     - -52.1
     - not routed
     - not routed
     - not read
     - not read
     - ``clock_stage.rst``
   * - ``base``
     - same, project clock stage (balancing with nesting rule, scan hold)
     - clock tree and repair
     - -0.16
     - -0.30
     - 19.1
     - not routed
     - not routed
     - not read
     - 20,825 (at placement)
     - ``clock_stage.rst``
   * - ``base``
     - same
     - global route and repair
     - 0.013
     - 0.0
     - 20.0
     - 0 (global route), M2 44.4%
     - not routed
     - 124,669
     - not read
     - ``clock_stage.rst``

   * - ``base``
     - same
     - detailed route, GDS, full sign-off (extracted, SS)
     - -102 (one scan port path; +9.9 for clk paths)
     - not read
     - 6.7
     - 0
     - 1 marker
     - 125,700
     - 22,369
     - ``first_pass.rst``
   * - ``base`` (clean clone)
     - commit ca1c090, closure fixes (stitch after the tree, tie split, gate copies, margins, macro halo)
     - detailed route, GDS, full sign-off on the routed database without ECO (extracted, SS)
     - -6.8
     - not read
     - -16.9 (SS), -12.6 (FF)
     - 0
     - 0 markers
     - 113,157
     - 14,918
     - ``closure.rst``
   * - ``eco`` (clean clone)
     - commit 72e0893, ECO stage third form on the closure layout
     - ECO, detailed route, GDS; sign-off of parasitics, slack, electrical, clocks and routing
     - -75.3 (a ``HB1xp67`` repair buffer)
     - -706
     - +5.0
     - 0
     - 0 markers
     - not read
     - not read
     - ``closure.rst``
   * - ``base`` and ``eco`` (clean clone), first release try
     - commit b970b3f, pulled to d1be2d2 before the ECO stage
     - GDS and the sign-off extraction; the machine was replaced before sign-off
     - +2.7 (own timing on the sign-off extraction)
     - not read
     - -1.6 (FF, SRAM write data)
     - 0
     - 0 markers
     - 113,707
     - not read
     - ``release.rst``
   * - ``base`` and ``eco`` (clean clone), release run
     - commit 83e6b84, leaf buffers beside their registers, SRAM hold margin in the ECO
     - full sign-off, own checks and view check (``runs/signoff.csv``)
     - -4.0 (``crop_tready``)
     - -15.5
     - +8.2 (FF)
     - 0
     - 0 markers
     - 112,580
     - 14,831
     - ``release.rst``
   * - ``base`` and ``eco`` (clean clone), second release run
     - commit 7a7262c, leaf buffers for registers on trunk clock nets, ECO hold repair keeping 40 ps of setup
     - full sign-off, own checks and view check (``runs/signoff.csv``)
     - -2.5 (``u_kept/ram[0]`` address)
     - -2.6
     - +8.2 (FF)
     - 0
     - 0 markers
     - 112,696
     - 14,842
     - ``release_1_1.rst``
   * - ``base``, ``eco`` and ``final`` (clean clone), third release run
     - commit fd8a3d8, SRAM setup uncertainty in the ECO, threshold-voltage stage; stage rerun at 25883a7
     - GDS; full sign-off of the corrected layout in the next session: SIGNOFF PASS, not recorded
     - +10.6 (sign-off, corrected layout)
     - 0
     - +7.9 (FF)
     - 0
     - 54 open nets in the first form of the stage; corrected layout: routing, DRC and LVS pass
     - 112,698
     - 14,842
     - ``release_1_2.rst``
   * - ``base``, ``eco`` and ``final`` (clean clone), fourth release run
     - commit 4227caf (release 1.2)
     - GDS, full sign-off recorded: SIGNOFF PASS, ``--release`` SIGNOFF PASS; the third run's corrected layout again (views equal)
     - +10.6 (sign-off)
     - 0
     - +7.9 (FF)
     - 0
     - 0 markers
     - 112,698
     - 14,842
     - ``release_1_2.rst``
   * - ``base`` (scratch copy of the fourth run's tree stage), port skew trial
     - commit 4227caf, trial balancing on global routes (not taken)
     - global route
     - -37.0 (SS, global routes)
     - not read
     - -14.2 (FF)
     - not read
     - not run
     - not read
     - not read
     - ``port_skew_study.rst``
   * - ``base``, ``eco`` and ``final`` (clean clone), fifth release run
     - commit 791c677 (release 1.3: IoU zero-size mend)
     - GDS, full sign-off: SIGNOFF FAIL, one clock pin at 76.5 ps of slew at TT (limit 60)
     - +10.1 (sign-off)
     - 0
     - +6.2 (FF)
     - 0
     - 0 markers
     - 114,308 in the final netlist
     - 14,974
     - ``release_1_3.rst``
   * - ``eco`` and ``final`` (the fifth run's clone), sixth release run
     - commit 165b7e4 (release 1.3: trunk leaf groups split in the ECO stage)
     - GDS, full sign-off recorded: SIGNOFF PASS, ``--release`` SIGNOFF PASS
     - +8.6 (sign-off)
     - 0
     - +7.4 (FF)
     - 0
     - 0 markers
     - 114,444
     - 14,984
     - ``release_1_3.rst``
   * - ``base``, ``eco`` and ``final`` (clean clone), seventh release run
     - commit b2e6811 (release 1.3: ``make signoff`` from a clean checkout)
     - GDS, full sign-off recorded: SIGNOFF PASS, ``--release`` SIGNOFF PASS; netlist and DEF equal to the sixth run's
     - +8.6 (sign-off)
     - 0
     - +7.4 (FF)
     - 0
     - 0 markers
     - 114,444
     - 14,984
     - ``release_1_3.rst``
