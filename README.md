# Shad-RROI

Shad-RROI is the rotated-region crop and suppression engine of an edge vision
NPU. It decodes score-sorted candidate boxes into oriented boxes, drops each
candidate whose rotated IoU with an already kept box exceeds a threshold, and
crops every kept box out of an eight-channel INT8 feature tile into 7 x 7 bins of
2 x 2 bilinear samples. It is one flat ASAP7 hard macro closed at 1.0 GHz at SS
(0.63 V, 100 C) with ten SRAM macros. The design is **not signed off**: it has
been carried through placement, and the open items are listed below and in
`signoff/pending`.

LAYOUT_PICTURE

## Targets and measured results

TARGET_TABLE

## Documents

- `doc/plan.rst`: the specification and implementation plan (arithmetic, units,
  memories, clocks, floorplan, power grid, scan), with `doc/iou.rst` and
  `doc/sampler.rst` for the two arithmetic units.
- `doc/interface.rst`: ports, registers, formats, frame sequence and resets, as
  seen from outside.
- `doc/design_review.rst`: the review table.
- `doc/verification.rst`: the bench, its runs and the case files.
- `runs/`: the run table and the records of runs that decided something.

## Building and checking

The tools are those of the machine: the `signoff` command (the project's
sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform,
Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog and Python 3
with NumPy.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants`, the flow
through global placement with its checks (unconstrained endpoints, constraints
that match nothing, macro legality, supply connections, floorplan and scan
targets), and `signoff run --early` on the placed database.

Other targets: `make bench` (the top bench outside signoff), `make unit` (the
IoU and sampler unit benches), `make cases` (regenerates tables, vectors and
cases from the reference model in `model/`), `make place` (the flow through
detailed placement) and `make signoff` (every check, outside CI).

OPEN_ITEMS
