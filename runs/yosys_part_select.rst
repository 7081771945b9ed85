Mutants baseline failed on the RTL as Yosys reads it
====================================================

The first ``signoff run --only mutants`` stopped before drawing any mutant::

    error run: with no mutant on, run test=workload of shad_rroi_tb does not pass
    on the RTL as Yosys reads it: BENCH FAIL: crop beat 0 (frame 0 pass 0 box 0
    bin 0): expected last=0 data=eb18c128d80c032a, seen last=0 data=eb18c1280000002a

Channels 1 to 3 of every bin came out as zero, while the same RTL passed in
Verilator. The sampler alone, read with ``read_slang`` and ``proc`` and written
back as Verilog, failed the sampler unit bench the same way, so the fault was in
how Yosys read one construct and the synthesized netlist would have been wrong
too.

Cause and fix
-------------

The requantizer writes four held bytes a cycle through a variable part-select
inside a loop::

    held[8 * (CHANNELS * int'(product_group) + k) +: 8] <= quantized[k];

Yosys kept only the byte of the first loop index. We wrote the same register
with constant byte positions, one branch for each group. The sampler unit
bench then passed on the Yosys netlist (4,851 and 6,272 crop beats, no error),
and the mutant run passed with 26 or more of 30 caught.

Not checked
-----------

We searched the RTL for other variable part-selects written in loops and found
none, but no rule in CI stops a new one. Gate-level simulation of the
synthesized netlist (signoff's gatesim) has not yet been run.
