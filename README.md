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

![placed block](runs/layout.png)

**Status: not signed off.** The RTL and its testbench pass; the physical flow
reaches global placement. Closure to GDS and the full sign-off run are open
(see [signoff/pending](signoff/pending) and [runs/](runs/runs.rst)).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Checked throughput, UHBR workload | 80,000 bits/us | 80,000 | bench `workload` |
| Checked throughput, HBR workload | 32,400 bits/us | 32,401 | bench `workload_hbr` |
| Cells | about 50,000 (ceiling 100,000) | 51,006 at synthesis | runs/trial_synthesis.rst |
| Setup, SS, uhbr / hbr / shift | WNS >= 0 | +104 / +192 / +872 ps at placement | runs/runs.rst |
| Clock skew, each functional mode | 80 ps | open | |
| Clock insertion, word-clock pin to any sink | 350 ps | open | |
| Port-register window | 25 ps | open | |
| Trigger latency | 8 link cycles | 5 (bench assertion) | bench `skew` |
| SLVT share of cells | 35% | open | |
| Utilization outside the keep-out | 54% at start | 54% | floorplan |
| Static IR drop per rail | 3% | open | |

## Using it

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator, OpenROAD and Python 3.

| Command | What it does |
|---|---|
| `make ci` | the test command: elaboration, `signoff run --only lock,design,bench` (with mutants and coverage), the flow through global placement with its checks, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make cases` | regenerates `tests/cases/` from `tests/gen_cases.py` |
| `make place` | synthesis, floorplan, power grid, scan and global placement |

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the SRAM simulation models |
| `tb/` | the top-level testbench |
| `model/` | the reference model and transmitter |
| `tests/` | the case generator and the generated cases |
| `constraints/` | one SDC per mode |
| `flow/` | the flow scripts and ORFS configuration |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, units, verification plan, design review |
| `runs/` | run table, run records and the layout picture |
