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

**Status: SIGNOFF PASS from one `make signoff` on a clean checkout (run 13, commit 2575e23).** The run built the layout from an empty build folder, ran the ECO rounds, the route on their guides and the closing rounds, wrote the views, and ended with `signoff run signoff/cerredo_dprx.toml -D run=base_eco --record` at SIGNOFF PASS (28 checks passed, 6 not applicable) and every own check passing. The closure work of each class is recorded in [runs/closure.rst](runs/closure.rst), the runs in [runs/](runs/runs.rst) and the sign-off excerpts in [runs/signoff.rst](runs/signoff.rst). [signoff/pending](signoff/pending) holds no open item of 1.0. Release 1.1, the ECO that adds a miscorrection trigger source, is not signed off yet (see Release 1.1). The picture shows the routed block of run 13, drawn by `make picture`.

**RTL freeze.** The RTL is frozen at commit 85dfbf8, where it last changed. The
first full pass called for no RTL change; from here on an RTL change needs a
reason from a report, a review or a failing test.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Checked throughput, UHBR workload | 80,000 bits/us | 80,000 | sign-off bench, run 13 |
| Checked throughput, HBR workload | 32,400 bits/us | 32,401 | sign-off bench, run 13 |
| Bench runs on the RTL | all pass | 12 of 12 | sign-off bench, run 13 |
| Line and branch coverage | 90% | 99.36% lines, 99.01% branches | sign-off, run 13 |
| Mutants caught | 85% of all, 70% of control | 29 of 30 (96.7%), 18 of 20 (90%); 28 and 16 in run 13, before three runs were extended | sign-off `--release`, commit c39a707 |
| Cells | about 50,000 | 50,898 at synthesis | sign-off, run 13 |
| Trigger latency | 8 link cycles | 5 (bench assertion at the largest skew) | bench run `skew` |
| Setup slack at SS, uhbr / hbr / shift | 0 ps | +109.2 / +176.8 / +336.6 ps | sign-off, run 13 |
| Hold slack, worst of SS, TT and FF, every mode | 0 ps | +12.3 ps (FF) | sign-off, run 13 |
| Clock insertion at SS, uhbr / hbr | 350 ps | 321.9 / 326.3 ps | `make timing-checks`, run 13 |
| Clock skew at SS / FF | 80 ps | 39.3 / 37.7 ps | `make timing-checks`, run 13 |
| Port-register window at SS / FF | 25 ps | 24.6 / 23.3 ps | `make timing-checks`, run 13 |
| SLVT share of cells | 35% | 6.93% | `make timing-checks`, run 13 |
| Utilization outside the keep-out | 54% | 53.7% of the fixed outline; 53.5% at placement | `make check-floorplan`, run 12 (same floorplan and netlist as run 13) |
| Die | 1.2 times as tall as wide, at most 22,760 um2 | 137.70 x 165.24 um, 22,753.5 um2 | sign-off goals, run 13 |
| Static IR drop, VDD / VSS | 3% | 2.04% / 1.80% | sign-off, run 13 |
| Power at 1.0 GHz, workload | none set | 93.65 mW | sign-off, run 13 |
| Global route overflow | 0 | 0 | run 13 (`base`) |
| DRC | clean | clean (the deck ran on 48 of the die's 238 windows; four more draws with `--seed` passed too) | sign-off, run 13 |
| LVS | clean | clean | sign-off, run 13 |
| Antennas | clean | no rules in the kit (not applicable) | sign-off |
| Scan shift, 8 chains on the final database | exact | 8,971 flops and 3 lockup latches shift exactly | `make check-scan`, run 13 |
| Four-state reset simulation of the final netlist | no unknown output | 12 runs, none unknown | `make check-reset`, run 13 |
| Rate switch on the final netlist | passes | passes with SDF at SS and FF; fails with the UHBR leg held open for 5,000 ns (fault run beside run 13) | `make check-rate-switch`, run 13 |
| Liberty models against the database | within 5 ps | setup and hold 0.0 ps, clock-to-output at most 3.9 ps early | `make views-check` on run 13's views |

All figures come from run 13, `make signoff` on a clean checkout of commit
2575e23 (flow runs `base` and `base_eco` of that checkout), with extracted
parasitics where the layout is timed, unless another source is named. The
model comparison was added to the views read-back after run 13 and ran on that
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

## Release 1.1 (not signed off)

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

**1.1 is not signed off.** What stands:

- A trial sign-off run of the ECO configuration on run 13's database, before
  the route was reworked, passed 26 checks, among them equiv against the
  resynthesized patched RTL, rtl, gatesim, coverage, mutants (29 of 30 and 18
  of 20), slack in every mode, electrical, lvs, ir and power, with the frozen
  figures cells_added 10, cells_removed, cells_resized and cells_moved 0, and
  nets_rerouted 24. It failed routing and drc on 11 corner-spacing violations
  (20 nm, M2 and M3) between the new routes and held nets, which the router
  does not check against special wiring, frozen on a filler except (since
  taken out), and record, since that run wrote no 1.1 rows into
  `runs/signoff.csv`. The own timing checks on that database left insertion, skew and
  the port window as in 1.0 (24.6 / 23.3 ps), with port arrivals within 0.1 ps.
- The reworked route (window, thread count, keep-outs, and rounds on the last
  result that route again only the nets in violations; commits 86739d6,
  6ab168b and e8c1a29) routed the ECO on run 17's 1.0 database clean by its
  own check in four rounds, 30 nets in all. `signoff run
  signoff/cerredo_dprx-trigger.toml --only frozen,routing,placement,goals` on
  that database passed placement, frozen (cells_added 10, cells_removed,
  cells_resized and cells_moved 0, nets_rerouted 29) and routing, and the
  goals but the bench throughput goal, which that selection does not measure
  (runs/eco_trigger.rst). DRC, timing, equivalence and the rest of the
  sign-off have not run on it: run 17 was no clean run of one commit (its
  checkout was moved forward to the reworked route while 1.0 was built), and
  it was stopped before its sign-off runs ended.
- `make signoff` now builds the 1.0 database first and then runs the two
  releases side by side as two makes (commit 82d9b4f): the first clean run
  with `make -j2` stopped four minutes in, since ORFS under a job server
  started the floorplan SDC before the step that writes it.

Open for 1.1, in this order: `make signoff` as one command on a clean
checkout, which builds and signs off 1.0 and then the ECO with its own checks
(about three hours on this machine); `signoff run
signoff/cerredo_dprx-trigger.toml --release` on its result; the 1.1 column of
the targets table and the run record; `runs/eco_trigger_port_arrivals.csv` from
`scripts/port_arrivals.py`. Sign-off's DRC deck passed on run 17's ECO
database (48 windows), so `signoff/pending` no longer lists the M2 rule that
failed in the trial.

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
