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

**Status: releases 1.0 and 1.1 at SIGNOFF PASS.** Release 1.0 was signed off on run 13, one `make signoff` on a clean checkout of commit 2575e23: the run built the layout from an empty build folder, ran the ECO rounds, the route on their guides and the closing rounds, wrote the views, and ended with `signoff run signoff/cerredo_dprx.toml -D run=base_eco --record` at SIGNOFF PASS (28 checks passed, 6 not applicable) and every own check passing. Release 1.1, the functional ECO that adds a miscorrection trigger source, was signed off on run 19, one `make signoff` on a clean checkout of commit a259860, which rebuilt 1.0 with the figures of run 13 and then applied the ECO to that database: `signoff run signoff/cerredo_dprx-trigger.toml --record` ended at SIGNOFF PASS (29 checks passed) with every own check passing. The closure work of each class is recorded in [runs/closure.rst](runs/closure.rst), the runs in [runs/](runs/runs.rst), the ECO in [runs/eco_trigger.rst](runs/eco_trigger.rst) and the sign-off excerpts in [runs/signoff.rst](runs/signoff.rst). [signoff/pending](signoff/pending) holds no open item of either release. The picture shows the routed 1.0 block of run 13, drawn by `make picture`; 1.1 adds ten cells to it.

**RTL freeze.** The RTL is frozen at commit 85dfbf8, where it last changed. The
first full pass called for no RTL change; from here on an RTL change needs a
reason from a report, a review or a failing test.

## Targets and results

| Target | Limit | 1.0 (run 13) | 1.1 (run 19) | Source |
|---|---|---|---|---|
| Checked throughput, UHBR workload | 80,000 bits/us | 80,000 | 80,000 | sign-off bench |
| Checked throughput, HBR workload | 32,400 bits/us | 32,401 | 32,401 | sign-off bench |
| Bench runs on the RTL | all pass | 12 of 12 | 12 of 12, on the patched copy | sign-off bench |
| Line and branch coverage | 90% | 99.36% lines, 99.01% branches | 99.36% lines, 99.01% branches | sign-off |
| Mutants caught | 85% of all, 70% of control | 29 of 30 (96.7%), 18 of 20 (90%) in the release run at commit c39a707; 28 and 16 in run 13, before three runs were extended | 29 of 30 (96.7%), 18 of 20 (90%) | sign-off |
| Cells | about 50,000 | 50,898 at synthesis | 50,973 at synthesis of the patched RTL; 10 cells added to the layout | sign-off |
| Trigger latency | 8 link cycles | 5 (bench assertion at the largest skew) | 5 for every source (bench assertion at the largest skew) | bench run `skew` |
| Setup slack at SS, uhbr / hbr / shift | 0 ps | +109.2 / +176.8 / +336.6 ps | +108.7 / +176.1 / +336.6 ps | sign-off |
| Hold slack, worst of SS, TT and FF, every mode | 0 ps | +12.3 ps (FF) | +12.3 ps (FF) | sign-off |
| Clock insertion at SS, uhbr / hbr | 350 ps | 321.9 / 326.3 ps | 321.9 / 326.3 ps | `make timing-checks` |
| Clock skew at SS / FF | 80 ps | 39.3 / 37.7 ps | 39.3 / 37.7 ps | `make timing-checks` |
| Port-register window at SS / FF | 25 ps | 24.6 / 23.3 ps | 24.6 / 23.3 ps; no port register's arrival moved by more than 0.1 ps | `make timing-checks`, `scripts/port_arrivals.py` |
| SLVT share of cells | 35% | 6.93% | 6.93% | `make timing-checks` |
| Utilization outside the keep-out | 54% | 53.7% of the fixed outline; 53.5% at placement (`make check-floorplan`, run 12, same floorplan and netlist as run 13) | 1.0's, with 1.2 um2 more cell area (7,967.8 against 7,966.5 um2) | as named |
| Die | 1.2 times as tall as wide, at most 22,760 um2 | 137.70 x 165.24 um, 22,753.5 um2 | the same outline (frozen) | sign-off goals |
| Static IR drop, VDD / VSS | 3% | 2.04% / 1.80% | 2.04% / 1.80% | sign-off |
| Power at 1.0 GHz, workload | none set | 93.65 mW | 93.65 mW | sign-off |
| Global route overflow | 0 | 0 (`base`) | not applicable: the ECO routes its 30 nets in windows, clean by its check after four rounds | flow, ECO route |
| Layout kept (frozen check against 1.0) | the ECO's goals: cells moved, removed and resized 0, added at most 10, nets rerouted at most 60 | not applicable | added 10, removed 0, resized 0, moved 0, nets rerouted 29; ports, pins, outline, placement and clock tree unchanged but the new sink | sign-off frozen and goals |
| DRC | clean | clean (48 of the die's 238 windows; four more draws with `--seed` passed too) | clean (48 windows) | sign-off |
| LVS | clean | clean | clean | sign-off |
| Antennas | clean | no rules in the kit (not applicable) | not applicable | sign-off |
| Scan shift, 8 chains on the final database | exact | 8,971 flops and 3 lockup latches shift exactly | 8,972 flops (chain 2 one longer) and 3 lockup latches shift exactly | `make check-scan` |
| Four-state reset simulation of the final netlist | no unknown output | 12 runs, none unknown | 12 runs, none unknown | `make check-reset` |
| Rate switch on the final netlist | passes | passes with SDF at SS and FF; fails with the UHBR leg held open for 5,000 ns (fault run beside run 13) | passes with SDF at SS and FF | `make check-rate-switch` |
| Liberty models against the database | within 5 ps | setup and hold 0.0 ps, clock-to-output at most 3.9 ps early (views of run 13) | setup and hold 0.0 ps, clock-to-output at most 3.9 ps early | views read-back |

The 1.0 figures come from run 13, `make signoff` on a clean checkout of
commit 2575e23 (flow runs `base` and `base_eco` of that checkout), and the 1.1
figures from run 19, `make signoff` on a clean checkout of commit a259860
(flow runs `base`, `base_eco` and `trigger`), with extracted parasitics where
the layout is timed, unless another source is named. Run 19's 1.0 sign-off,
own checks and views gave the 1.0 figures of run 13 again. The model
comparison was added to the views read-back after run 13 and ran on that
run's views.

## Release 1.0

Release 1.0 is the block as run 13 built it: `make signoff` on a clean
checkout of commit 2575e23, which ended at SIGNOFF PASS with every own check
passing, and `signoff run signoff/cerredo_dprx.toml -D run=base_eco --release`
on the same database at commit c39a707, which applied the release bars and
compared the figures with `runs/signoff.csv` (SIGNOFF PASS, 29 checks passed,
the record's 17 items among them). The figures in the targets table come from
run 13, except the mutant figures, which come from the release run. The
commits after 2575e23 add the run records and documents, the timing of each
Liberty model against its database in the views read-back (run by `make
views` on run 13's database), cases in three bench runs that catch three more
mutants, a relative path in the gating table, and one comment in the flow.
None of them changes the RTL, the constraints, the flow's stages or the ECO,
and a whole `make signoff` of the release commit itself was not run.

Nothing is open in `signoff/pending`. These limits of the evidence stand:

- The deck checks 48 of the die's 238 windows in a run. Four more draws passed,
  and the windows that no draw reached are unchecked.
- ASAP7 has no LVS deck, so LVS traces the metal and vias to the cells' pins
  and extracts no device. The SRAMs are black boxes taken as their LEF pins.
- The SRAMs have typical views only, so every figure that runs through them,
  the power and the IR drop included, is an estimate.
- The rate-switch simulation leaves conditional arcs, wires under 5 ps, wires
  into output and SRAM pins, and every timing check unannotated (see the
  verification plan).
- Three mutants survive the sign-off's mutant run after the runs were
  extended (29 of 30 and 18 of 20 caught, against 28 and 16 in run 13): the
  link reset release count, and the reset of the decoder's search step and of
  a map address, which change no port. The verification plan gives the reason
  for each.
- The port-register window at SS is 24.6 ps against its 25 ps limit.

## Release 1.1

Release 1.1 adds a third trigger source, a miscorrected verdict under
TRIGGER_MASK bit 2 (CONTROL bit 10), as a functional ECO on the routed 1.0
database. The released RTL, bench, flow, constraints and
`signoff/cerredo_dprx.toml` stay as they are, so `make eco` still builds 1.0.
The RTL and bench changes are patches in `eco/trigger/`, applied to a copy
under `build/eco/trigger/` (`make eco-copy`); the specification, interface
document, verification plan and design review on main describe 1.1 and say
where it differs from 1.0. The ECO stage (`make trigger-eco`) edits, places
and routes the change on the 1.0 database, and
`signoff/cerredo_dprx-trigger.toml` signs it off with the locked limits and a
`[frozen]` table on the 1.0 database. [runs/eco_trigger.rst](runs/eco_trigger.rst)
records the change, its placement and every routing trial.

Release 1.1 is the block as run 19 built it: `make signoff` on a clean
checkout of commit a259860 with an empty build folder. The run rebuilt the 1.0
database (its sign-off, own checks and views gave the figures of run 13), and
then the ECO on it: the edit added 10 cells in free sites, 19 fillers and
decaps gave way, no 1.0 cell moved, and four route rounds routed 30 nets (the
change's 24 and 6 held neighbours) with every other wire kept, clean by the
ECO's own check. `signoff run signoff/cerredo_dprx-trigger.toml --record`
ended at SIGNOFF PASS with 29 checks passed, frozen (cells_added 10,
cells_removed, cells_resized and cells_moved 0, nets_rerouted 29), goals,
equiv against the resynthesized patched RTL, slack in every mode, drc and lvs
among them, and every own check of the ECO database passed: reset, scan,
rate switch with SDF, insertion, skew, port window, SLVT and the gating
table. The views of the ECO database were built and read back. The run's 1.1
rows are in `runs/signoff.csv`, and each port register's clock arrival at SS
and FF before and after the ECO is in `runs/eco_trigger_port_arrivals.csv`
(written by `scripts/port_arrivals.py`; none moved by more than 0.1 ps).
`signoff run signoff/cerredo_dprx-trigger.toml --release -j 12` on the same
database at commit bd27c0d, which adds run 19's records and its 1.1 rows of
`runs/signoff.csv`, applied the release bars and compared the figures with
that file: SIGNOFF PASS, 30 checks passed, the record's 17 items among them.
The commits after a259860 change only records and documents; a whole `make
signoff` of the release commit itself was not run.

Nothing of 1.1 is open in `signoff/pending`. The limits of the evidence of
1.0 stand for 1.1, and these are its own:

- The ECO routes each touched net again in full. Most of the rounds' work is
  `net3330`, a 1.0 net of many loads that gains one pin: its whole route is
  new, not only the branch to the new pin.
- The rounds routed 30 nets and the frozen check counts 29 rerouted; the
  difference was not looked into.
- The ECO's route check finds 145 violations in its area that involve no
  routed net; the same check on run 17's 1.0 database found 149 over about
  the same area, so they are 1.0's own, which sign-off's routing and DRC checks
  passed.
- Runs 18 and 19 ran the same route rounds (24, 9, 4 and 4 nets routed;
  11, 11, 4 and 0 violations of routed nets). Run 17's rounds, under two
  versions of the route check, gave another final DEF than run 18; the final
  DEFs of runs 18 and 19 were not compared, since run 18's build was gone.
- The three mutant survivors of 1.0 survive on the patched copy (29 of 30 and
  18 of 20 caught); the verification plan argues each, and none is proved.

Findings of the review of release 1.0:

- G1 (the route after an ECO round is a whole new detailed route): fixed in
  the wording of this README and the closure record (commit 4ab9ea6), which
  now say what the ECO routing script already said; only the 1.1 ECO routes a
  subset of nets.
- G2 (nine BUFx16f after the apb test mux, built in the shift balance round):
  still open, for the next release that changes the base layers. In run 17 the
  round read the apb tree 89.7 ps before the link tree at FF with no stage and
  -3.2 ps after nine, about 10.3 ps a stage; those buffers belong in the clock
  tree stage, where the tree builder and the insertion and skew checks see them.
- G3 (no spare cells): still open with G2, since spare cells change the base
  layers.
- G4 (stale outline comment in the flow settings): fixed (commit f8a2746).

## Using it

The project needs the machine's `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog,
OpenROAD and Python 3. The test command is `make ci`.

| Command | What it does |
|---|---|
| `make ci` | elaboration, `signoff run --only lock,design,bench,coverage,mutants`, the ECO configuration's `--only lock,design,bench` on the patched copy, the flow through global placement with its checks, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make signoff` | release 1.0 and release 1.1 from a clean checkout: the 1.0 layout and its ECO rounds (`make eco`), then side by side the 1.0 views, sign-off run and own checks (`make signoff-base`, log `build/signoff-base.log`, steps in `build/signoff-steps/`) and the 1.1 ECO on that database with its views, sign-off run and own checks (`make signoff-trigger`, log `build/signoff-trigger.log`, steps in `build/signoff-trigger-steps/`) |
| `make eco-copy` | the released sources copied to `build/eco/trigger/` with the patches of `eco/trigger/` applied |
| `make trigger-synth` | the patched RTL through the flow's synthesis (run `trigger_synth`), for the ECO's equivalence check |
| `make trigger-eco` | the 1.1 ECO on the 1.0 database as it stands: edit, placement, the route of the touched nets with every other net held, and the final report and GDS (run `trigger`); `make trigger` builds the 1.0 database first |
| `make trigger-views` | the hand-off views of the ECO database in `build/views-trigger/`, read back as those of 1.0 |
| `make layout` | synthesis, floorplan, power grid, scan, placement, clock tree, routing and GDS (run `base`, or `FLOW_RUN=name`) |
| `make eco` | `make layout`, then the ECO rounds on the routed database: port buffers, hbr setup and hold in each mode, each placing its changes with incremental global routes; a detailed route of the whole block on those guides, with every wire taken off first; closing rounds that time the routed database in each mode and repair only a real miss (a negative slack, or a pin over its slew or capacitance limit), each repair followed by another whole detailed route; then the final report and GDS. The result, run `base_eco`, is what is signed off and handed over |
| `make eco-rounds` | the ECO rounds alone, on the routed database as it stands |
| `make phy-launch` | one phy_rx_data path per functional mode at SS and FF, both clocks expanded from the port |
| `make views` | GDS, LEF abstract, netlists, SPEF per corner, SDC per mode and a Liberty model per mode and corner in `build/views/`, from the ECO database, each read back, and each model timed against the database on a few port paths |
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
| `signoff/` | sign-off configurations of 1.0 and of the 1.1 ECO, locked limits and open items |
| `doc/` | specification, interface, units, verification plan, design review, clock checks, integration notes |
| `eco/` | the copy script and, in `eco/trigger/`, the 1.1 ECO: its RTL and bench patches, its stage scripts and make targets |
| `runs/` | run records and the layout picture |
