First clock tree and global route (stopped)
===========================================

We ran the stock ORFS clock tree and global route on the repaired placement of
variant ``cur`` (unstitched, 6 threads), to see the tree's effect and the
routing demand before writing the project's own clock stage.

Global route found room everywhere::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              797193        354928           44.52%             0 /  0 /  0
    M5              860948         50873            5.91%             0 /  0 /  0
    M6              625252         89803           14.36%             0 /  0 /  0
    Total          4815151        975283           20.25%             0 /  0 /  0

M6, which carries the bank read data east over the macros, is at 14% of its
tracks, so the sparse M6 straps over the banks leave enough room.

Timing repair after the tree did not converge. It stayed at the same worst
endpoint for hundreds of iterations, in the tree stage and again after global
route::

     1320* | ... | -278.584 |   -78158.9 |   -34107.2 |   1092 | crop_tvalid

The stock flow times the port budgets against ideal clocks, while the tree now
delays every register, so each output port path loses the whole insertion
delay and no resizing can win it back. We stopped the run in the global-route
repair. The fix is the sequence that the sign-off notes give: skip the stock
repair after the tree, set ``clock_tree_built``, read the SDC again (so that
``at_mean_arrival`` takes the tree's mean arrival), and repair then. The SRAM
clock pins also have to leave the macro tree (79 macro sinks on one net here).

Not done: the project's clock script, detailed routing, GDS, and the full
sign-off run.
