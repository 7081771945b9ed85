Port register skew at the clock and global-route stages
=======================================================

The routed layouts of releases 1.1 and 1.2 put the ``clk`` port registers up
to 47.5 ps from the mean register arrival at SS, inside the sign-off
command's 50 ps and over the plan's 30 ps. We traced where that offset
arises on the fourth release run's own stage databases (clean clone at
commit 4227caf, ``base`` variant), with a scratch script that loads one
corner a session, the functional SDC after ``clock_tree_built``, propagated
clocks and the flow's wire estimates or global routes. The port registers are
the 355 registers in the fanout of the box, feature, crop and kept inputs
and the fanin of their outputs, and offsets count from the mean of all
9,702 ``clk`` registers. The script and its logs stayed in the scratch
build; nothing here went into the flow.

Cause
-----

At the clock stage the port registers sit close to the mean. The write-data
registers move late only once the clock wires are routed:

====================================  ==========================  ============================
Stage (release run's tree)            Worst at SS / TT / FF (ps)  Register
====================================  ==========================  ============================
``4_cts``, estimated wires            14.6 / 12.3 / 12.0          ``crop_tdata[5]``, early
``4_cts``, fresh global route         23.6 / 19.1 / 18.6          ``u_tile/write_data[21]``
``5_1_grt``, global route stage       29.2 / 23.4 / 19.1          ``u_tile/write_data[21]``
Final layout, sign-off (release 1.2)  47.5 / 37.3 / 31.0          ``u_tile/write_data[21]``
====================================  ==========================  ============================

From the estimate to the global route the ``write_clk`` group moves 37.5 ps
and the mean register 16.5 ps. Its feed crosses the west SRAM column
(x 16.5 to 33.2 um) twice. The net from ``delaybuf_37_clk`` (34.5, 62.6) to
``delaybuf_38_clk`` (14.5, 61.8) is 20 um in the estimate and about 80 um on
the global route, round the column's north end, because the macros block M4
and the banks' read data fills M6 over them. That is 12.5 ps more wire and
11 ps more in the next buffer from the slower edge. The other clock nets
that route much longer than estimated (``u_arbiter`` ``c_clk``,
``window_clk``, a ``grant_clk`` copy) cross the same column. The balancing
in ``clock_balance.tcl`` works on estimated wires, so it cannot see this.

A smaller part comes from the balancing step size. Chains grow in whole
BUFx4 steps of about 23 ps, so a group can stop half a step from its target
(the ``crop_tdata`` registers behind ``clkbuf_leaf_24`` and ``_25`` at -10 ps
estimated, -19 ps routed).

The kept-list output registers are not late at the clock or global-route
stage. Their offset on the final layout arises in detailed routing or
extraction and was not traced.

Trial
-----

A trial version of ``clock_balance.tcl`` (+97 lines) added passes after the
estimate passes: a fresh global route of the whole block, then each group
that holds port registers shortened or lengthened by whole buffers towards
the mean arrival when that brings it at least 5 ps nearer. On the release
run's tree it removed one buffer ahead of the ``write_clk`` gate and added
one ahead of each of ``clkbuf_leaf_13``, ``_17``, ``_24`` and ``_25``, for
about 4 minutes and 3.3 GB more in the stage.

===============================  ====================  ====================
SS / TT / FF (ps)                Release tree          Trial tree
===============================  ====================  ====================
``4_cts``, estimated wires       14.6 / 12.3 / 12.0    20.1 / 15.2 / 12.8
``4_cts``, fresh global route    23.6 / 19.1 / 18.6    12.9 / 9.4 / 11.4
``5_1_grt`` stage                29.2 / 23.4 / 19.1    23.4 / 26.9 / 28.2
Setup SS, hold FF at ``5_1_grt``  -18.9, +3.8          -37.0, -14.2
===============================  ====================  ====================

The trial is not taken. At its own global-route stage the worst register
moved to ``u_decoder/in_data[105]``, behind ``delaynet_39_clk`` (five pins
over 78 x 125 um, one sink west of the column), whose wire delay was
54.9 ps there against 28.0 ps in the release run with the same guide
length. A correction taken from one global route does not hold for a long
tree net across the column, since the next route takes it another way.
Setup and hold at that stage were also worse, and whether that came from
the trial or from route variation was not traced.

Other finding
-------------

The balancing loop sets a chain's parent once for each group and pass, so a
pass that adds several buffers to one group places them in parallel on the
same net, and all but one drive nothing and act as load. 1,006 of the
1,424 balancing buffers in the release run's ``4_cts`` drive nothing. A
trial that chained them in series needed 498 buffers, but the step rule
then overshot and the group span grew to 53 ps, so it was not taken. The
loose buffers stay in the layout (area and clock power) and are listed as
open.

Next
----

- Keep long clock nets from crossing the west bank column, for example with
  a branch buffer at the column's north-west corner, so that the estimate and
  the route agree. Not tried.
- Chain the balancing buffers in series with a step rule that does not
  overshoot.
- Detailed routing, extraction and sign-off were not run on the trial.
