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

**Status: release 1.4 is signed off.** Release 1.4 is the block built from
the sources as they stand: release 1.3 with the frame timing judged by the
frame control copies and by the bad words of every word, in place of the
confirmation by decoded codewords (see Releases 1.2 to 1.4). Run 24, one
`make signoff` on a clean checkout of commit 69cb21c, built the layout from
an empty build folder, ran the ECO rounds, the route on their guides and the
closing rounds, and wrote the views. That checkout's bench still held the
cases of release 1.3, so run 24 was completed by `make signoff` at commit
5c7ce23 in the same checkout: the flow stages were kept by their content
stamps, since the RTL, constraints, flow and scripts are the same at both
commits, and the ECO rounds (to the same database), the views, the sign-off
and the own checks ran again. `signoff run signoff/cerredo_dprx.toml -D
run=base_eco --record` ended at SIGNOFF PASS (28 checks passed, 6 not applicable) in all three
modes, and every own check of the project passed on the same database: the
four-state reset simulation, the scan shift, the rate-switch simulation of
the final netlist with SDF at SS and FF, and the clock checks. The release
run, `signoff run signoff/cerredo_dprx.toml -D run=base_eco --release` on run
24's database at commit 1068b8c, whose `runs/signoff.csv` holds the figures
that run 24 wrote, ended at SIGNOFF PASS (29 checks passed, the record among
them).
The runs are recorded in [runs/](runs/runs.rst), the closure work of each
class in [runs/closure.rst](runs/closure.rst) and the sign-off excerpts in
[runs/signoff.rst](runs/signoff.rst). The picture shows the routed block of
run 24, drawn by `make picture`.

**RTL freeze.** The RTL last changed at commit 69cb21c, with the frame timing
rule. An RTL change needs a reason from a report, a review or a failing test.

## Targets and results

| Target | Limit | Release 1.4 (run 24) | Source |
|---|---|---|---|
| Checked throughput, UHBR workload | 80,000 bits/us | 80,000 | sign-off bench |
| Checked throughput, HBR workload | 32,400 bits/us | 32,401 | sign-off bench |
| Bench runs on the RTL | all pass | 12 of 12 (18 of 18 bench items) | sign-off bench |
| Line and branch coverage | 90% | 99.38% lines, 98.91% branches | sign-off |
| Mutants caught | 85% of all, 70% of control | 30 of 30 (one more proved equivalent) and 18 of 20 | sign-off |
| Cells | about 50,000 | 51,402 at synthesis | sign-off |
| Trigger latency | 8 link cycles | 5 for every source (bench assertion at the largest skew) | bench run `skew` |
| Setup slack at SS, uhbr / hbr / shift | 0 ps | +72.8 / +186.6 / +443.7 ps | sign-off |
| Hold slack, worst of SS, TT and FF, every mode | 0 ps | +13.3 ps (FF) | sign-off |
| Clock insertion at SS, uhbr / hbr | 350 ps | 327.4 / 332.3 ps | `make timing-checks` |
| Clock skew at SS / FF | 80 ps | 54.7 / 56.6 ps | `make timing-checks` |
| Port-register window at SS / FF | 25 ps | 11.7 / 12.5 ps | `make timing-checks` |
| SLVT share of cells | 35% | 7.04% | `make timing-checks` |
| Die | 1.2 times as tall as wide, at most 22,760 um2 | 137.70 x 165.24 um, 22,753.5 um2 | sign-off goals |
| Static IR drop, VDD / VSS | 3% | 2.04% / 1.80% | sign-off |
| Power at 1.0 GHz, workload | none set | 94.01 mW | sign-off |
| Global route overflow | 0 | 0 (`base`) | flow |
| DRC | clean | clean (48 of the die's 238 windows) | sign-off |
| LVS | clean | clean | sign-off |
| Antennas | clean | no rules in the kit (not applicable) | sign-off |
| Scan shift, 8 chains on the final database | exact | 9,008 flops in 8 chains of 1,126 and 3 lockup latches shift exactly | `make check-scan` |
| Four-state reset simulation of the final netlist | no unknown output | 12 runs, none unknown | `make check-reset` |
| Rate switch on the final netlist | passes | BENCH PASS at SS and FF, three locks at the expected rates, every counter and map word as the reference model gives |  `make check-rate-switch` |
| Liberty models against the database | within 5 ps | setup and hold 0.0 ps, clock-to-output at most 4.4 ps early | views read-back |

The figures come from run 24 with extracted parasitics where the layout is
timed, unless another source is named.

## Releases 1.2 to 1.4

Release 1.2 replaced releases 1.0 and 1.1 with one layout built from the
sources, and releases 1.3 and 1.4 are built the same way. Each changes the RTL
at the cause of a fault and adds a bench case that fails on the RTL before it
and passes now.

| Release | Repair | Bench case |
|---|---|---|
| 1.2 | PAYLOAD_ERRORS and the error maps take every compared word up to the end of a lock. The payload count reaches the counters at the edge of the word's other counts, and a datapath hold lets the map updates in flight finish. | lock_end_counts |
| 1.2 | A CONTROL write that adds lanes keeps the verdicts of word 0. The deskew and the frame timing see the new lane mask with the datapath reset that it starts, as the comparator does. | lanes_hold |
| 1.2 to 1.4 | A lock on a false frame timing (a table whose payload holds the alignment word) ends by itself. A lane with four misaligned frames of its own in a row searches again from the next pattern position, and lanes aligned on positions that never deskew search again after four frames. A frame is misaligned for a lane when 32 of its words are more than half wrong on that lane, or when neither of the lane's frame control copies holds a frame control code (1.4, in place of the confirmation by decoded codewords of 1.3). A table that compares mostly right at a shifted timing, such as one entry that puts the alignment word at every UHBR block start, therefore does not hold the block there. | false_lock, false_lock_lanes, false_lock_near (1.2), false_lock_block (1.3), false_lock_sync (1.4) |
| 1.4 | The lock on the transmitter's frame timing holds whatever the verdicts of a lane's codewords and whether its frames lose sync, as in 1.2. Release 1.3 sent a lane searching when no verdict of lock frames 3 to 6 decoded both of its codewords, so a link with more than two symbol errors in a codeword, with miscorrections or with frames lost to sync relocked every eleven frames. | failing_codewords, failing_verdicts, bit_error_rate and frame_timing; false_lock_sync for the false timing that loses sync |
| 1.2 | No word from before a link reset reaches err_trigger, a count or a map. The datapath takes the synchronized link reset as well as the datapath reset, and the map writes are gated by it. | reset_trigger |

The sign-off allows twelve bench runs, so eight earlier cases are played in
pairs and the new cases join existing runs (for example
`+test=false_lock,false_lock_lanes,false_lock_near,false_lock_block,false_lock_sync`). The case
alignment_loss is part of the `lanes` run and catches mutant 7.

The frame control rule has costs that the specification states (Lock and
sync). A lane visits the false positions in turn, about eight frames each, so
a table with the alignment word at every block start takes up to about 240
frames after a restart to reach the transmitter's timing, and the counts keep
what the false locks compared. A stream that at a shifted timing shows the
pattern, a frame control code in a copy of every lane and fewer than 32 bad
words a frame can hold the block on that timing. On the transmitter's timing
a lane whose two frame control copies are both hit in four frames in a row
drops its alignment, and the lock ends for every lane.

Two further RTL changes alter no value at a port. The decoders' syndrome sums
and the map engines' `next_word` are cleared by the datapath reset, because
the synthesized gates that load them keep an unknown old value in four-state
simulation, which stopped the rate-switch simulation of the netlist (see the
verification plan, Rate switch on the routed netlist). The flow's first ECO
round (`uhbr:window`) moves the clock pins of port registers that lie more
than 12.5 ps from the others' mean at FF to a better leaf of their own tree,
since the tree builder does not aim at the port-register window.

These limits of the evidence stand:

- The rate-switch simulation starts every flop unknown and passes because
  the resets above clear the two registers whose loads the gates cannot
  resolve. That no other register without a reset keeps an unknown is shown
  by this case and the reset runs only, not proved.
- Equivalence of the netlist is proved with scan_en and test_mode at 0
  only, and the scan outputs are not compared (run 24: 41 outputs and 9,026
  registers' next states proved).
- The deck checks 48 of the die's 238 windows in a run, and the windows that
  no draw reached are unchecked.
- ASAP7 has no LVS deck, so LVS traces the metal and vias to the cells' pins
  and extracts no device. The SRAMs are black boxes taken as their LEF pins.
- The SRAMs have typical views only, so every figure that runs through them,
  the power and the IR drop included, is an estimate.
- Mutants 94 and 98 survive (the reset of the decoder's search step and of a
  map address, which change no port); the verification plan gives the reason
  for each.
- The frame timing rule was swept in throwaway simulations of the link
  datapath of the RTL of commit 69cb21c beyond the bench, with RUN restarts
  made by a datapath reset at random points (UHBR): 2,000 restarts on the
  one-entry table with the alignment word at every block start all ended on
  the transmitter's timing with no error in the ten frames after the lock,
  118 frames after the restart on average and 236 at most; 500 on a table
  with it at word 100 ended there too, within 12 frames; 3,000 on PRBS7 with
  three symbol errors in one codeword of every frame on one lane, and 500 of
  the same on four skewed lanes, kept the first lock with exactly the
  injected errors; 1,000 on one lane and 300 on four lanes of a table whose
  false timing holds a frame control code and loses sync by word 20 of every
  frame all ended on the transmitter's timing. Release 1.3 kept none of 200
  restarts on the PRBS7 stream. Convergence is argued, not proved, for a
  payload that holds the pattern at several positions. HBR false timings,
  which only raw parity can give, were reasoned about and not simulated. The
  bench aims its multi-lane restarts at UHBR only, since at HBR the word
  clock drifts against pclk.
- A stream that at a shifted timing shows the pattern, a frame control code
  in a copy of every lane and fewer than 32 bad words a frame can hold the
  block on that timing (in the same sweep the block-start table with 10'h155
  two words after each pattern stayed on a block start after 195 of 200
  restarts, counting about 110 bit errors a frame), and one
  that is the same at both timings cannot be told apart at all. No bench
  case plays such a stream.
- On the transmitter's timing a lane drops its alignment when both of its
  frame control copies are hit in four frames in a row, or when 32 of its
  words are more than half wrong in each of four frames in a row, words lost
  to sync included (a 40-word burst on one lane alone does this, where
  release 1.2 held it). A lane that drops after four misaligned frames has a
  fifth frame compared first.
- The review findings G2 (nine buffers after the apb test mux, built by the
  shift balance round; nine in run 24) and G3 (no spare cells) stay open; this
  release changes the RTL only where its repairs need it.

## Earlier releases

Release 1.0 was signed off on run 13 (`make signoff` on a clean checkout of
commit 2575e23, release run at commit c39a707), and release 1.1, the
miscorrection trigger source as a functional ECO on the 1.0 database, on run
19 (`make signoff` on a clean checkout of commit a259860, release run at
commit bd27c0d). Release 1.2 was signed off on run 22 (`make signoff` on a
clean checkout of commit 420e351, release run at commit b785ac0), and
release 1.3 on run 23 (`make signoff` on a clean checkout of commit 873fd81,
release run at commit a7622fe). The 1.1
ECO's patches, stage scripts and make targets stay in `eco/trigger/`, and its
sign-off configuration in `signoff/cerredo_dprx-trigger.toml`, outside the
build and CI. They apply to the sources of 1.0 and run at commit d594045,
where `make signoff` builds both releases. The 1.1 rows stay in
`runs/signoff.csv`, the 1.0 rows are those of that file at commit d594045,
the 1.2 rows those at commit b785ac0, and the 1.3 rows those at commit
a7622fe.

## Using it

The project needs the machine's `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog,
OpenROAD and Python 3. The test command is `make ci`.

| Command | What it does |
|---|---|
| `make ci` | elaboration, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make signoff` | every result from a clean checkout: the layout and its ECO rounds (`make eco`), the views, and then side by side the sign-off run with `--record` and the own checks, each with its log in `build/signoff-steps/` |
| `make layout` | synthesis, floorplan, power grid, scan, placement, clock tree, routing and GDS (run `base`, or `FLOW_RUN=name`) |
| `make eco` | `make layout`, then the ECO rounds on the routed database: the port-register window, port buffers, hbr setup, hold in each mode and the shift balance of the apb tree, each placing its changes with incremental global routes; a detailed route of the whole block on those guides, with every wire taken off first; closing rounds that time the routed database in each mode and repair only a real miss (a negative slack, or a pin over its slew or capacitance limit), each repair followed by another whole detailed route; then the final report and GDS. The result, run `base_eco`, is what is signed off and handed over |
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
| `signoff/` | the sign-off configuration, the locked limits and the open items; the 1.1 ECO's configuration, which runs at commit d594045 |
| `doc/` | specification, interface, units, verification plan, design review, clock checks, integration notes |
| `eco/` | the 1.1 ECO of the 1.0 database (its copy script, RTL and bench patches, stage scripts and make targets), outside the build and CI; it runs at commit d594045 |
| `runs/` | run records and the layout picture |
