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
and the flow runs through the clock tree with the clock targets met at
placement. Routing, the hand-off views and the whole sign-off run are not
finished; open items stand in [signoff/pending](signoff/pending) and the runs
in [runs/](runs/).

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Checked throughput, UHBR workload | 80,000 bits/us | 80,000 | bench run `workload` |
| Checked throughput, HBR workload | 32,400 bits/us | 32,401 | bench run `workload_hbr` |
| Bench runs on the RTL | all pass | 12 of 12 | `make bench` |
| Line and branch coverage | 90% | 99.4% lines, 99.0% branches | `make bench` |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 16 of 20 | `make bench` |
| Cells | about 50,000 | 51,006 at synthesis | runs/trial_synthesis.rst |
| Trigger latency | 8 link cycles | 5 (bench assertion at the largest skew) | bench run `skew` |
| Setup slack at SS, uhbr / hbr / shift | 0 ps | +94 / +166 / +873 ps at placement | `make place` |
| Setup and hold after the tree | 0 ps | uhbr +30.6 / +20.4 ps; hbr setup -31.7 ps; shift hold -139.6 ps | runs/clock_tree.rst |
| Clock insertion at SS, uhbr / hbr | 350 ps | 344.5 / 349.5 ps (placement parasitics) | runs/clock_tree.rst |
| Clock skew at SS | 80 ps | 52.0 ps | runs/clock_tree.rst |
| Port-register window | 25 ps | 6.9 ps | runs/clock_tree.rst |
| SLVT share of cells | 35% | 11.3% at synthesis | `make check-slvt` |
| Utilization outside the keep-out | 54% | 53.8% at placement | `make check-floorplan` |
| Static IR drop per rail | 3% | not measured yet | |
| DRC, LVS, antennas | clean | not run yet | |

The throughput, coverage and mutant figures are from the commit that carries
this README. The layout figures come from the runs named, on the RTL of the
same commit.

## Using it

The project needs the machine's `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog,
OpenROAD and Python 3. The test command is `make ci`.

| Command | What it does |
|---|---|
| `make ci` | elaboration, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make signoff` | the whole layout from a clean checkout, the hand-off views, the whole sign-off run and the project's own checks |
| `make layout` | synthesis, floorplan, power grid, scan, placement, clock tree, routing and GDS |
| `make views` | GDS, LEF abstract, netlists, SPEF per corner, SDC per mode and a Liberty model per mode and corner in `build/views/` |
| `make cases` | regenerates `tests/cases/` from `tests/gen_cases.py` |
| `make check-reset`, `check-scan`, `check-rate-switch` | the four-state reset simulation, the scan shift simulation and the rate-switch netlist simulation |
| `make timing-checks` | clock insertion, skew and port-register window to every flop and SRAM pin, SLVT share and the clock-gating table |

There is one level, so flat timing across a hierarchy does not apply.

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
