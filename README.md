# Shad-RROI

Shad-RROI is the rotated-region crop and suppression engine of an edge vision
NPU. It decodes score-sorted candidate boxes into oriented boxes, drops each
candidate whose rotated IoU with an already kept box exceeds a threshold, and
crops every kept box out of an eight-channel INT8 feature tile into 7 x 7 bins of
2 x 2 bilinear samples. It is one flat ASAP7 hard macro, 237.9 x 158.6 um,
closed at 1.0 GHz at SS (0.63 V, 100 C), with ten SRAM macros and about
113,000 placed cells. The NPU places two instances, one per core.

Release 1.3 (commit b2e6811) is the signed-off release, and the figures in
this README are its own unless a row says otherwise. `make signoff` from a
clean clone of that commit with an empty build folder (the seventh release
run, see "Release 1.3") gave SIGNOFF PASS with `--record`
(`runs/signoff.csv`), every project script passed, and `signoff run
signoff/shad_rroi.toml --release` passed on the same build
(`runs/release_1_3.rst`). Setup is +8.6 ps at SS at 1.0 GHz, hold +7.4 ps at
FF, with no DRC or LVS error and 2.42% IR drop. The port registers arrive up
to 35.1 ps from their mean, within the sign-off command's 50 ps and over the
plan's 30 ps, which stays open. Release 1.2 (commit 4227caf) was the
signed-off release before it.

![Final layout, one colour a unit: IoU red, lane blue, requantizer light blue, crop FIFO dark blue, scheduler and grid green, macros grey](runs/layout.png)

## Targets and measured results

Figures are from the seventh release run (release 1.3), `make signoff` from a
clean clone of commit b2e6811: its recorded full sign-off
(`runs/signoff.csv`), the project scripts on its final layout and the sign-off
extraction, and `make views-check` against that sign-off
(`runs/release_1_3.rst`, "Seventh release run"). The bench, coverage and mutant
rows come from the same sign-off run, on the RTL of release 1.3.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Setup at SS, 1.0 GHz (func) | WNS >= 0 | +8.6 ps (TT +70.8, FF +100.0) | `signoff` slack |
| Setup in shift mode, 100 MHz | WNS >= 0 | +474.4 ps | `signoff` slack |
| Hold at SS, TT and FF | >= 0 | +19.2, +16.8, +7.4 ps | `signoff` slack |
| Slew, capacitance, fanout | Liberty and SDC limits | pass | `signoff` electrical |
| Clock pin slew at TT | <= 60 ps | 50.8 ps, 0 of 9,772 pins over | `signoff` clocks |
| Port registers to mean arrival | plan: <= 30 ps; sign-off command: <= 50 ps | 35.1 ps at SS, 31.8 ps at TT, 29.5 ps at FF: within the command's bound, over the plan's 30 ps at SS and TT (release 1.2: 47.5 ps at SS) | `signoff` clocks |
| Routing, DRC, LVS | no marker, no error | pass | `signoff` |
| Static IR drop | <= 3% a rail | 2.42% VDD (16.9 mV), 1.90% VSS (13.3 mV) | `signoff` ir |
| Power on the workload | recorded | 61.8 mW at TT, of it 42.4 mW SRAM | `signoff` power |
| Crop rate | `crop_cycles` x lanes <= 256 | 197 x 1 = 197 | bench `test=workload` |
| Frame rate with tile loads | recorded | 211 cycles a crop | bench `test=workload` |
| Suppression decision | <= 24 cycles, equal in RTL and netlist | 21 and 21 | `scripts/decision_latency.sh` |
| SLVT share | <= 32% of cells | 2.6% | `scripts/vt_share.py` |
| Register fanout after placement | <= 24 loads | 19 | `scripts/register_fanout.tcl` |
| IoU stage slack spread | <= 150 ps after routing | 146.2 ps | `scripts/stage_spread.tcl` |
| Scan shift through every chain | all 16 chains | 16 chains, 9,770 flops | `scripts/scan_shift_check.sh` |
| Control outputs after reset | never unknown | known, `scan_out` 0000 | `scripts/reset_x_check.sh` |
| Starting utilization, outline | 54%, 3:2 | 54.0%, 237.9 x 158.6 um | `scripts/check_floorplan.tcl` |
| Views against flat timing | within 5 ps | within 3.0 ps at every corner | `make views-check` |
| Equivalence, RTL match, gate-level bench, crossings | pass | pass | `signoff` |
| Bench | every run passes | 16 of 16 items | `signoff` bench |
| Coverage | 90% lines and branches | 95.8% lines, 92.0% branches | `signoff` coverage |
| Mutants | 85% and 70% | 96.7% (29 of 30), 100% | `signoff` mutants |
| Cells | limits file: 100,000 planned, 1.5 times at most | 91,955 synthesized (buffers and ties aside), 114,444 placed | `signoff` size |

## Release 1.3

Release 1.3 mends the IoU unit. A candidate of zero width or height folds onto
one segment, whose two clipped copies left a sliver of intersection from the
table rounding, so such a candidate could be suppressed at thresholds 0 and 1.
Stage 2 flags the candidate and stage 18 clears its intersection
(*Rotated IoU unit*, section "Parallel edges and saturation"), in the RTL and
the model alike, and the decision stays at cycle 21. The IoU unit vectors
hold 28 zero-size pairs, which the RTL of release 1.2 fails and the mended RTL
passes. The layout is a new run from synthesis.

The ECO stage splits the clock stage's trunk leaf groups by distance. The
clock stage gives the registers that the tree builder hung on a trunk net one
leaf buffer a net, at their centre, however far apart they lie; the ECO stage
groups the registers of each trunk net within 25 um of one another, keeps the
largest group on the trunk buffer at its centre and gives every other group a
buffer of its own, fed from the same net. Its detailed route runs on 12
threads of its own (`ECO_NUM_CORES`). The floorplan check follows each scan
flop's SE back to `scan_en` through up to 64 buffers (17 in this layout).

Version 1.3 is commit b2e6811. `make signoff NUM_CORES=8` ran as one
command in a clean clone of it with an empty build folder (the seventh release
run, 22:42 to 02:36, 234 minutes), then `signoff run signoff/shad_rroi.toml
--release` on that build (`runs/release_1_3.rst`, "Seventh release run").
The run's final netlist and DEF equal byte for byte those of the sixth
release run (the fifth run's build with the ECO stage and what follows rerun),
and its GDS differs only in the date records, so the layout, the views and
`runs/signoff.csv` committed from the sixth run are this run's too. Commit b2e6811
holds the design, constraints and flow of commit 2f17a3a, with the sixth
run's views and documents.

`views/` holds the views of this layout, which sign-off's `rebuilt` check
held equal to a fresh build, and `make views-check` found every interface
within 3.0 ps of flat timing.

## Release 1.2

Version 1.2 is commit 4227caf, from which the fourth release run rebuilt
the block in a clean clone and signed it off (`runs/release_1_2.rst`): setup
+10.6 ps at SS, hold +7.9 ps at FF, port registers within 47.5 ps of their
mean at SS, and `--release` passed (29 checks). Against release 1.1
(commit 7a7262c, `runs/release_1_1.rst`) it closes the setup miss into the
kept-list SRAM address pins (the ECO stage's hold repair sees `clk`'s
setup uncertainty at the SRAM clock pins) and adds a threshold-voltage stage
after the ECO. Its views and its record are those at commit 4227caf.

## Views and rebuilding

The hand-off views are built by `make views` into `build/views` from the
final layout and the sign-off run's extraction: the GDS, the LEF abstract,
Liberty models at SS, TT and FF (each written in a session of its own), the
final netlist with and without supply pins, SPEF for each corner and the SDC
of each mode. The LEF and the three Liberty files are committed in `views/`,
and sign-off's `rebuilt` check holds them equal to a fresh build. To
rebuild the release from a clean checkout:

    make signoff        # about 4 hours on 8 threads (234 minutes in the seventh release run)
    signoff run signoff/shad_rroi.toml --release --out build/signoff/release

How the integration team places, powers, clocks and times the block is in
`doc/integration.rst`.

## Size

The specification's figure of about 50,000 placed cells was an estimate. The
plan is corrected to the measured size, about 100,000 synthesized cells at one
lane with the function unchanged: the IoU unit's rotated intersection at one
pair every fourth cycle takes 46,000 cells, and the lane and the requantizer
carry the eight INT8 channels of every sample. The unit table and the reason
are in *Shad-RROI implementation plan*, section "Size". The limits file's
`cells` is that plan figure, which the size check holds.

## Documents

- `doc/plan.rst`: the specification and implementation plan (arithmetic, units,
  memories, clocks, floorplan, power grid, scan), with `doc/iou.rst` and
  `doc/sampler.rst` for the two arithmetic units.
- `doc/interface.rst`: ports, registers, formats, frame sequence and resets, as
  seen from outside.
- `doc/design_review.rst`: the review table.
- `doc/verification.rst`: the bench, its runs and the case files.
- `doc/integration.rst`: what the NPU top needs to place, power, clock, time
  and test the block, and the hand-off views.
- `runs/`: the run table (`runs/index.rst`) and the records of runs that
  decided something; `runs/closure.rst` is the closure record, `runs/release.rst` that of
  release 1.0, `runs/release_1_1.rst` that of release 1.1,
  `runs/release_1_2.rst` that of release 1.2 and `runs/release_1_3.rst`
  those of release 1.3 (the fifth to seventh release runs).

## Building and checking

The tools are those of the machine: the `signoff` command (the project's
sign-off, a tool the project needs), OpenROAD-flow-scripts in `$FLOW_HOME` with
the ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus
Verilog and Python 3 with NumPy.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants`, the flow
through global placement with its checks (unconstrained endpoints, constraints
that match nothing, macro legality, supply connections, floorplan and scan
targets), and `signoff run --early` on the placed database.

Other targets: `make bench` (the top bench outside signoff), `make unit` (the
IoU and sampler unit benches), `make cases` (regenerates tables, vectors and
cases from the reference model in `model/`), `make place`, `make cts`,
`make route` and `make final` (the flow to each stage, with a database and DEF
per stage; `make final` includes the ECO stage on the routed database and the
threshold-voltage stage on its extraction),
`make signoff` (rebuilds to GDS, then every check of the command and the
project's own checks, about four hours on 8 threads), `make own-checks`
(the own checks alone on the final layout) and `make selftest` (each own check
on a bad input, which it must fail). `make views` writes the hand-off views of
the final layout into `build/views` from the last sign-off run's extraction,
`make views-check` holds them against the RTL, the floorplan and the flat
sign-off timing, and `make views-commit` copies the abstract and the Liberty
files into `views/`.

## Open

None of these stops sign-off.

- Port registers arrive up to 35.1 ps from the mean `clk` arrival at SS
  (31.8 ps at TT, 29.5 ps at FF): within the sign-off command's 50 ps, over
  the plan's 30 ps (*Shad-RROI implementation plan*, section "Power grid and
  clock tree"). The late ones are the tile write-data registers behind the
  `u_sampler/u_tile/write_clk` gate (`write_data[10]` at SS). In release 1.2
  the write-data offset (47.5 ps) arose in routing, where the gate's clock
  feed goes round the west SRAM column, and a trial that balanced port groups
  on a global route did not hold at the route stage
  (`runs/port_skew_study.rst`). Not fixed.
- The clock stage groups the registers on a trunk net by net, not by
  distance (`flow/scripts/cts_post.tcl`); the ECO stage splits such groups
  after routing, and the cause is not fixed in the clock stage.
- The ECO stage's hold repair added 940 buffers in the seventh release run
  (25 in the fifth, which stopped short of its margin), among them one at the
  root of the scan-enable tree. Setup at SS is +8.6 ps, on the input
  `crop_tready`, and the IoU stage spread is 146.2 ps against 150 ps.
- The clock stage's balancing puts the buffers that one pass adds to a group
  side by side, so in release 1.2 1,006 of its 1,424 buffers drove nothing and
  served only as load (`runs/port_skew_study.rst`). They cost area and clock
  power and are not removed.
- `tie_split.tcl` leaves a single-load tie cell at a folded inverter's place;
  the ECO stage moves such ties beside their load, and the cause is not fixed.
- One mutant survives (the stage-1 offset limit compare in the IoU unit); the
  mutant bars are met.
- SRAM timing and power rest on the macros' typical-only views and are
  estimates.
- No metal density fill was run, so the GDS has none, and no ATPG patterns
  were generated.
