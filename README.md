# CERREDO-DPRX

CERREDO-DPRX is the four-lane DisplayPort compliance receiver of the video
analyzer, with Reed-Solomon error mapping. It aligns and deskews the PHY's
lanes at UHBR20 (128b/132b, 1.0 GHz word clock) or HBR3 (8b/10b, 810 MHz),
decodes the two interleaved RS codewords of every lane, regenerates the
expected stream from a pattern table or PRBS7/PRBS31, compares every received
bit, and counts and maps every error in eight two-port SRAMs. It takes one PHY
word per lane every cycle: 80 Gb/s at UHBR20 and 32.4 Gb/s at HBR3. The block
is hardened flat on ASAP7 as `cerredo_dprx`, with three modes on one layout
(`uhbr`, `hbr` and scan `shift`).

![block layout](runs/layout.png)

**Status: not signed off.** The RTL, the testbench, coverage and mutants pass,
and the flow reaches detailed routing. Two routing runs stopped on pin access
at the inner map column, and the run with the widened channel that follows
them had not finished when this README was written. The hand-off views and the
whole sign-off run are not done yet. Open items stand in
[signoff/pending](signoff/pending) and the runs in [runs/](runs/runs.rst).
The picture shows the block at global placement (cells blue, SLVT cells
orange, SRAMs green, the PLL keep-out red), drawn by `make placement-picture`.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Checked throughput, UHBR workload | 80,000 bits/us | 80,000 | bench run `workload` |
| Checked throughput, HBR workload | 32,400 bits/us | 32,401 | bench run `workload_hbr` |
| Bench runs on the RTL | all pass | 12 of 12 | `make bench` |
| Line and branch coverage | 90% | 99.36% lines, 99.01% branches | `make bench` |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 16 of 20 | `make bench` |
| Cells | about 50,000 | 51,006 at synthesis | runs/trial_synthesis.rst |
| Trigger latency | 8 link cycles | 5 (bench assertion at the largest skew) | bench run `skew` |
| Setup slack at SS, uhbr / hbr / shift | 0 ps | +94 / +166 / +873 ps at placement | `make place` |
| Setup and hold after the tree | 0 ps | uhbr +19.8 / +7.0 ps; hbr setup -55.7 ps; shift hold -138.3 ps | run 4, runs/runs.rst |
| Clock insertion at SS, uhbr / hbr | 350 ps | 350.6 / 355.7 ps (344.5 / 349.5 in run 2) | run 4, runs/clock_tree.rst |
| Clock skew at SS | 80 ps | 57.6 ps | run 4, runs/clock_tree.rst |
| Port-register window | 25 ps | 11.8 ps | run 4, runs/clock_tree.rst |
| SLVT share of cells | 35% | 7.0% after global route (11.3% at synthesis) | run 4 |
| Utilization outside the keep-out | 54% | 53.8% at placement | `make check-floorplan` |
| Static IR drop per rail | 3% | not measured yet | |
| Global route overflow | 0 | 0 | runs 2 to 4, runs/routing.rst |
| DRC, LVS, antennas | clean | not run yet | |

The throughput, coverage and mutant figures are from the commit that carries
this README. The placement slacks come from the flow run just before the last
RTL change (a clear on the hold acknowledge synchronizer), and the other
layout figures from the runs named, on the RTL of this commit, with placement
or global-route parasitics.

## Using it

The project needs the machine's `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog,
OpenROAD and Python 3. The test command is `make ci`.

| Command | What it does |
|---|---|
| `make ci` | elaboration, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make signoff` | the whole layout and its ECO rounds from a clean checkout, the hand-off views, the whole sign-off run on the ECO database and the project's own checks |
| `make layout` | synthesis, floorplan, power grid, scan, placement, clock tree, routing and GDS (run `base`, or `FLOW_RUN=name`) |
| `make eco` | `make layout`, then the ECO rounds (port buffers, hbr setup, hold in each mode), each placing its changes, and one more pass of the route, final and GDS steps; the result, run `base_eco`, is what is signed off and handed over |
| `make eco-rounds` | the ECO rounds alone, on the routed database as it stands |
| `make views` | GDS, LEF abstract, netlists, SPEF per corner, SDC per mode and a Liberty model per mode and corner in `build/views/`, from the ECO database |
| `make picture` | `runs/layout.png` from the ECO database's DEF |
| `make flow-adopt` | stamps the present stage results as made from the present inputs, for results made before the stamps existed |
| `make cases` | regenerates `tests/cases/` from `tests/gen_cases.py` |
| `make check-reset`, `check-scan`, `check-rate-switch` | the four-state reset simulation, the scan shift simulation and the rate-switch netlist simulation |
| `make timing-checks` | clock insertion, skew and port-register window to every flop and SRAM pin, SLVT share and the clock-gating table |

There is one level, so flat timing across a hierarchy does not apply.

Each flow stage has a content stamp over its inputs (`scripts/flow_stamp.py`):
a stage whose inputs are unchanged keeps its results whatever the files'
dates, and a changed input removes that stage's results and those of every
later stage, so that ORFS runs them again.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the SRAM simulation models |
| `tb/` | the top-level testbench and the benches of the own checks |
| `model/` | the reference model and the transmitter |
| `tests/` | the case generator and the generated cases |
| `constraints/` | one SDC per mode |
| `flow/` | the flow scripts and ORFS configuration |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, units, verification plan, design review, clock checks, integration notes |
| `runs/` | run records and the layout picture |
