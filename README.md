# Shad-RROI

Shad-RROI is the rotated-region crop and suppression engine of an edge vision
NPU. It decodes score-sorted candidate boxes into oriented boxes, drops each
candidate whose rotated IoU with an already kept box exceeds a threshold, and
crops every kept box out of an eight-channel INT8 feature tile into 7 x 7 bins of
2 x 2 bilinear samples. It is one flat ASAP7 hard macro closed at 1.0 GHz at SS
(0.63 V, 100 C) with ten SRAM macros. The design is **not signed off**: it has
been carried through placement, and the open items are listed below and in
`signoff/pending`.

![Placement, one colour a unit: IoU red, lane blue, requantizer light blue, crop FIFO dark blue, scheduler and grid green, macros grey](runs/place.png)

## Targets and measured results

Figures come from the commit "Flow through placement" (45472b0) and its
parents. The flow has reached placement: routed and signed-off figures do not
exist yet.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Setup at SS, 1.0 GHz, 5% OCV | WNS >= 0 | -2.8 ps, TNS -14.3 ps (placed, wire estimates) | `runs/placement.rst`, variant `cur` |
| Hold at SS and FF | >= 0 | 15.8 ps at SS, ideal clocks; FF not run | same |
| Crop rate | `crop_cycles` x lanes <= 256 | 197 x 1 = 197 | bench `test=workload` |
| Frame rate with tile loads | recorded | 211 cycles a crop | bench `test=workload` |
| Suppression decision | <= 24 cycles, equal in RTL and netlist | 21 and 21 (synthesized netlist) | `scripts/decision_latency.sh` |
| SLVT share | <= 32% of cells | 0.2% (placed) | `scripts/vt_share.py` |
| Register fanout after placement | <= 24 loads | 19 | `scripts/register_fanout.tcl` |
| IoU stage slack spread | <= 150 ps after routing | 178 ps at placement | `scripts/stage_spread.tcl` |
| Static IR drop | <= 3% a rail | not run | |
| Starting utilization, outline | 54%, 3:2 | 53.9%, 237.9 x 158.6 um | `flow/scripts/outline.tcl` |
| Port budgets, derates, exceptions | limits file | `signoff --early` passes | variant `cur` |
| Control outputs after reset | never unknown | none unknown | `scripts/reset_x_check.sh` |
| Bench | every run passes | 12 of 12 | `signoff --only bench` |
| Coverage | 90% lines and branches | 95.5% lines, 91.6% branches | `signoff --only coverage` |
| Mutants | 85% and 70% | 90% and 95% | `signoff --only mutants` |
| Placed cells | about 50,000 planned | 105,070 | `runs/trial_synthesis.rst` |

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

## Open

- The project's clock stage, detailed routing, GDS and the full `signoff run`
  have not been run, so nothing is signed off. A stock clock tree and global
  route showed no routing overflow (M6 at 14%) but stalled in repair, because
  the port budgets were not read again after the tree (`runs/cts_first.rst`).
  Scan chains are stitched by a separate target (`make scan-stitch`,
  `runs/scan_stitch.rst`) and are not yet part of the placement run. `signoff/pending` lists the project's
  own checks that miss today.
- The IoU stage spread is 178 ps at placement against 150 ps after routing.
- The placed design has about twice the plan's 50,000 cells (one lane; the
  plan's unit estimates were about half of what synthesis gives).
- Three IoU mutants in the low bits of the carry-save and Booth trees and one
  in the bin accumulator's slot clear survive; the mutant bars are met.
- Hold at FF, IR drop and the scan shift simulation wait for the layout.
