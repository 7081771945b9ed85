Clock stage: latency balancing and scan hold
============================================

The project's clock stage (``flow/scripts/cts_pre.tcl`` and ``cts_post.tcl``)
replaces the stock repair after the tree. Before the tree it clones registers
over 24 loads (none at placement, largest fanout 19), stitches the 16 scan
chains, moves each of the 71 clock gates to the middle of its registers (mean
distance 30.0 um before, 0.5 um after legalizing) and takes the ten SRAM clock
pins off the clock net. After the tree it hangs each SRAM on a buffer beside
the nearest register leaf, reads the SDC again with the tree built and
repairs. All runs here use 8 threads at SS and FF with the placement's wire
estimates.

Stock tree
----------

The tree builder put the clock gates on a tree of their own ("Clock net clk
for macros has 69 sinks") and built each gated subtree alone. Register
arrivals in ``clk`` spread from 350 to 475 ps, gated groups both earliest and
latest::

    Clock clk
     420.31 source latency u_sampler/u_scheduler/busy$_SDFF_PN0_/CLK ^
    -166.94 target latency u_sampler/u_scheduler/u_setup_gate/u_icg/CLK ^
     283.37 setup skew

The scan links (QN to SI, no logic between) failed hold by up to 91 ps at SS
and setup paths lost up to 112 ps. The stock repair then found 10,067 hold
endpoints, inserted 11,433 hold buffers and stopped at -65 ps of hold. A run
with ``-balance_levels`` gave the same tree and the same -112.39 ps.

Latency balancing
-----------------

``flow/scripts/clock_balance.tcl`` takes each clock gate with its subtree, and
each leaf buffer of the free tree, as a group, and puts a chain of BUFx4 in
front of the root of every early group until its mean arrival is near the
latest group's. Three faults of the first versions were found on the trees
themselves:

- With the target taken afresh each pass, groups that a chain overshot became
  the new target and the rest chased them.
- Single-buffer steps measured on all groups overshot small groups. Each group
  now gets its own measured step, and the first buffer goes only to groups more
  than 25 ps early.
- A root above another group's root moved both. On the final placement this
  pushed the latest group from 531 to 633 ps in five passes. Such roots are now
  never chained.

.. list-table::
   :header-rows: 1

   * - Tree
     - Group span before
     - Group span after
     - Buffers
   * - Trial RTL placement, first version
     - 118.4 ps (350.6 to 469.0)
     - 27.2 ps (459.5 to 486.8)
     - 503
   * - Final RTL placement, without the nesting rule
     - 143.8 ps (387.4 to 531.2)
     - 114.6 ps (518.9 to 633.5)
     - 813
   * - Final RTL placement, nesting rule
     - 143.8 ps
     - 30 ps (518.9 to 548.8) for 136 groups, one single-flop group left at 427.9
     - 805

Scan hold
---------

Even balanced, almost every scan link misses hold at FF with the flow's 20 ps
margin: clock to QN is about 28 ps there, and the two flops of a link rarely
share a leaf, so OCV on about 300 ps of unshared tree counts against it. The
resizer puts hold buffers at the driver and refused at several links whose
driving flop also has tight functional paths (``tap_q[124]/SI`` stayed at
-45.6 ps while 6,549 buffers went in elsewhere). ``flow/scripts/scan_hold.tcl``
now puts BUFx2 directly in front of SI until each link has 10 ps, before the
repair, since the SI side of a link has only the 10 ns shift setup. On the
repaired trial tree it cleared the links in three passes (worst -45.6 ps to
+18.9 ps) with 5,810 buffers. Ordering the chains by clock leaf after the tree
would save most of these buffers and has not been tried.

The flow SDC no longer times scan data setup at 1 GHz: ``scan_in[7]`` into the
first flop of chain 7 (a ``cfg_clk`` flop) held repair at -66 ps for hundreds
of iterations. Shift setup is timed in the shift mode.
