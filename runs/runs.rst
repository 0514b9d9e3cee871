Runs
====

Each run below is one pass of the flow from ``make`` in ``flow/flow.mk``. The
slacks are worst figures at SS in uhbr, unless a mode is named, with the
parasitics of the stage reached: placement estimates after the clock tree,
global routing estimates at global route, and extracted parasitics from
sign-off after routing. Hold is the worst figure over both corners. Area is
the design area that the flow reports, the macros (3,651.6 um2) and taps
included.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 1
     - clock tree
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not measured
     - :doc:`clock_tree`
   * - 2
     - detailed route, stopped (DRT-0255)
     - +30.6 (hbr -31.7)
     - 0 (hbr -2,507.7)
     - +12.8 (shift -139.6)
     - 0
     - not run
     - not measured
     - :doc:`clock_tree`, :doc:`routing`
   * - 3
     - global route, stopped (DPL-0033)
     - +19.8 (hbr -55.7)
     - 0 (hbr -5,461.3)
     - +7.0 (shift -138.3)
     - 0
     - not run
     - not measured
     - :doc:`routing`
   * - 4
     - detailed route, stopped (DRT-0206)
     - +19.8 (hbr -55.7)
     - 0 (hbr -5,461.3)
     - +7.0 (shift -138.3)
     - 0
     - 3,696 after pass 3
     - not measured
     - :doc:`routing`
   * - 5
     - detailed route, stopped (DRT-0255)
     - +19.2 (hbr -56.2)
     - 0 (hbr -4,373.2)
     - +6.4 (shift -139.1)
     - 0
     - not run
     - not measured
     - :doc:`clock_tree`, :doc:`routing`
   * - 6
     - floorplan, stopped at the end of a session
     -
     -
     -
     -
     -
     -
     - :doc:`routing`
   * - 7
     - placement (after DPL-0033 with a blockage)
     - +123.7 (hbr +136.5) at placement
     - 0
     - +14.5 at placement
     - not run
     - not run
     - not measured
     - :doc:`routing`
   * - 8
     - detailed route, stopped (DRT-0255)
     - +41.1 (hbr -34.4)
     - 0 (hbr -1,742.5)
     - +14.1 (shift -128.7)
     - 0
     - not run
     - not measured
     - :doc:`clock_tree`, :doc:`routing`
   * - 9
     - detailed route, stopped (DRT-0255)
     - +92.8 (hbr +196.2) at placement
     - 0
     - +5.9 at placement
     - 0
     - not run
     - not measured
     - :doc:`clock_tree`, :doc:`routing`
   * - 10
     - GDS
     - hbr -26.8 (95 endpoints)
     - hbr -1,286
     - shift -118.9 (removal shift -14.2)
     - 0
     - 0 in detailed routing; deck not run (GDS removed)
     - not recorded
     - :doc:`routing`, :doc:`signoff`
   * - 11
     - GDS
     - not judged by sign-off
     - not judged
     - not judged
     - 0
     - 0 in detailed routing
     - 11,665 (55% of the core)
     - :doc:`clock_tree`, this page
   * - ``base_eco``
     - GDS after ECO rounds and a second route
     - +17.0 (hbr -18.0, 76 endpoints)
     - hbr -711.6
     - +11.2 (FF), every mode
     - 0
     - 612 M8.S.1 and 39 V6.S.1-2-3 (deck); 0 in detailed routing
     - cell area 7,994.7 (sign-off)
     - :doc:`signoff`
   * - ECO trial on ``base_eco``
     - one closing round (uhbr hold, 62 buffers), routed in detail again
     - +20.2
     - 0
     - +12.9 (FF)
     - 0
     - 0 in detailed routing; deck not run
     - not measured
     - :doc:`closure`
   * - 12 (``base_eco3``)
     - GDS after the ECO rounds, a hold round, the flow's route steps and an SLVT swap
     - +105.5 (hbr +195.6, shift +337.9)
     - 0
     - +13.2 (FF), every mode
     - 0
     - 0 in detailed routing; deck clean
     - cell area 7,972.8 (sign-off)
     - :doc:`closure`, :doc:`signoff`
   * - 13 (``base_eco``)
     - GDS after the ECO rounds, one ``make signoff`` on a clean checkout
     - +109.2 (hbr +176.8, shift +336.6)
     - 0
     - +12.3 (FF), every mode
     - 0
     - 0 in detailed routing; deck clean
     - cell area 7,966.5 (sign-off)
     - :doc:`closure`, :doc:`signoff`
   * - 14 (``base_eco``)
     - GDS after the ECO rounds, one ``make signoff`` on a clean checkout of
       the 1.0 sources
     - +109.2 (hbr +176.8, shift +336.6)
     - 0
     - +12.3 (FF), every mode
     - 0
     - 0 in detailed routing; deck clean
     - cell area 7,966.5 (sign-off)
     - this page
   * - 16
     - stopped at the floorplan, four minutes in
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not reached
     - this page
   * - 17 (``base_eco``, ``trigger``)
     - 1.0 GDS after the ECO rounds; 1.1 ECO routed clean by its check, its
       final report and GDS; sign-off runs stopped unfinished
     - not read (sign-off unfinished)
     - not read
     - not read
     - 0
     - 1.1 ECO: 0 violations of routed nets after 4 rounds
     - not read
     - this page, :doc:`eco_trigger`
   * - 18 (``base_eco``, ``trigger``)
     - 1.0 and 1.1, one ``make signoff`` on a clean checkout; own checks
       ended but were not read
     - +109.2 (1.0); 1.1 passed, figure not read
     - 0
     - +12.3 (FF), every mode (1.0)
     - 0
     - 0 in detailed routing; deck clean in both releases
     - cell area 7,966.5 (1.0), 7,967.8 (1.1)
     - this page
   * - 19 (``base_eco``, ``trigger``)
     - 1.0 and 1.1, one ``make signoff`` on a clean checkout; both signed
       off, every own check passing
     - +109.2 (hbr +176.8, shift +336.6) in 1.0; +108.7 (hbr +176.1, shift
       +336.6) in 1.1
     - 0
     - +12.3 (FF), every mode, both releases
     - 0
     - 0 in detailed routing; deck clean in both releases
     - cell area 7,966.5 (1.0), 7,967.8 (1.1)
     - this page, :doc:`eco_trigger`, :doc:`signoff`
   * - 20 (``base``)
     - detailed route of ``base_eco``, stopped when the RTL changed again
     - +10.3 at placement (hbr +182.6, shift +855.6)
     - 0 at placement
     - +1.4 at placement (hbr and shift -4.7)
     - 0
     - 0 in detailed routing of ``base``
     - not measured
     - this page
   * - 21 (``base_eco``)
     - sign-off passed; two own checks failed (rate-switch netlist
       simulation, port-register window at FF)
     - +120.8 (hbr +150.0, shift +437.3)
     - 0
     - +9.2 (FF), every mode
     - 0
     - 0 in detailed routing; deck clean
     - cell area 8,010.6
     - this page, :doc:`signoff`
   * - 22 (``base_eco``)
     - sign-off passed; every own check passed
     - +109.7 (hbr +146.2, shift +433.9)
     - 0
     - +12.4 (FF), every mode
     - 0
     - 0 in detailed routing; deck clean
     - cell area 8,027.1
     - this page, :doc:`signoff`
   * - 23 (``base_eco``)
     - sign-off passed; every own check passed
     - +72.1 (hbr +97.0, shift +427.8)
     - 0
     - +11.5 (FF), every mode
     - 0
     - 0 in detailed routing; deck clean
     - cell area 8,030.1
     - this page, :doc:`signoff`
   * - 24 (``base_eco``)
     - sign-off passed; every own check passed
     - +72.8 (hbr +186.6, shift +443.7)
     - 0
     - +13.3 (FF), every mode
     - 0
     - 0 in detailed routing; deck clean
     - cell area 8,023.0
     - this page, :doc:`signoff`

Run 10 was the first to route clean: with every SRAM pin on an M4 track,
detailed routing ended with no violation after five passes (8,109, 803, 345,
10 and 0) in 39 minutes, and the final report, fill and GDS followed. The
project's clock step was then changed (each SRAM buffer fed again with its
measured stage), and the content stamps removed run 10's clock tree and
routing, as they should when a stage's script changes. Sign-off had copied its
final database before that and judged it without the GDS, so DRC and LVS did
not run; :doc:`signoff` lists what it found. Run 11 took run 10's floorplan
and placement with the changed clock step, and routed clean in seven passes
(8,070, 743, 410, 15, 1, 1 and 0) in 38 minutes, with no overflow at global
route (M2 33.2%, M3 35.3%, M4 to M7 under 12%). With extracted parasitics its
clock tree had 300.6 ps (uhbr) and 302.6 ps (hbr) of insertion at SS, 203.2
and 204.0 ps at FF, 58.6 ps of skew at SS (44.5 ps at FF) and a port window of
18.4 ps (``make check-clock-tree`` on the final database with the flow's SPEF).

The ECO rounds (``make eco-rounds``) ran on run 11's routed database, each in a
session of its own with parasitics extracted from the routed wires: a buffer
at 143 input ports, hbr setup (29 cells resized), uhbr hold (188 buffers), hbr
hold (1 buffer) and shift hold. The port round took only BUF cells for port
buffers, so ports whose only load was a hold-repair delay cell got one too;
sign-off had found 9 ports without a buffer. Detailed routing of the routed
database after the first round was stopped: within one pass it had gone from
583,448 to 1,283,832 violations. The rounds therefore place only, and the
database after the last one runs through the flow's global route, detailed
route, fill, final report and GDS steps again, as run ``base_eco``.

Runs 3 and 4 share their floorplan, placement and clock tree, so their clock
tree figures are equal. Run 1 wrote to the same folder as a CI test of another
checkout, which shares the build link, and runs 2 to 10 use
``FLOW_RUN=layout`` for that reason; run 11 uses the default ``base``. In
runs 2 to 10 the hbr setup misses are the scan_en paths into the apb
registers, which fall under the link-to-apb crossing bound, and the shift hold
misses are apb-to-link capture paths; the ECO rounds above are their repair.

Run 13 is ``make signoff`` as one command on a clean checkout of commit
2575e23 with an empty build folder, at 12 flow threads, and took 186 minutes.
The layout to its GDS took 50 minutes (detailed routing 26 minutes, passes at
14,613, 1,369, 630, 3 and 0 violations, no overflow at global route), the ECO
rounds 13 minutes, the route on their guides 24 minutes and the closing rounds
35 minutes, one of which repaired slew and routed the block again. The final
report and GDS took 2 minutes and the views 11. The sign-off run (18 minutes
at -j 8) and the own checks then ran side by side, and the rate-switch check
with SDF, the longest of them, took 57 minutes. :doc:`closure` has the figures
and :doc:`signoff` the excerpts.

Run 14 is ``make signoff`` on a clean checkout of commit f8a2746 with an empty
build folder, at 12 flow threads. That commit holds the 1.0 sources. It
differs from 2575e23 in records and documents, the three extended bench runs,
the model comparison of the views read-back, a path in the gating table and
one comment of the flow settings, and none of these is an input of the layout.
It took 161 minutes, exit 0, with SIGNOFF PASS (28 checks) and every
own check passing (the rate switch with SDF 36 minutes). Its final DEF and
netlist of ``base_eco`` are byte for byte those of run 13, and the sign-off run
wrote the same figures into ``runs/signoff.csv``, so the 1.0 database rebuilds
exactly. Release 1.1's ECO starts from it (:doc:`eco_trigger`).

Run 16 is ``make signoff`` on a clean checkout of commit 1ae3fa3 with an empty
build folder. That commit ran the two releases under ``make -j2``, and the job
server reached ORFS, which then asked for the floorplan's SDC before the step
that writes it ("No rule to make target ... 2_1_floorplan.sdc"); the run
stopped after 247 seconds. Commit 82d9b4f builds the 1.0 database first and
runs the two releases as two makes without a job server.

Run 17 is ``make signoff`` on a clean checkout of commit 82d9b4f with an empty
build folder, at 12 flow threads, started beside the routing trials of
:doc:`eco_trigger`, which slowed it: the route on the ECO rounds' guides took
54 minutes (24 in run 13), and ``base_eco`` was complete 4 hours 14 minutes
in. While the 1.0 closing rounds ran, and before the ECO stage began, its
checkout was moved forward to commit 6ab168b, whose changes are the ECO route
scripts and comments of the ECO configuration, none of them an input of 1.0;
between the ECO's route rounds 2 and 3 its route check was replaced by that of
commit e8c1a29. So the run is no clean run of one commit, and its 1.1 part
stands as a trial. The ECO routed clean by its check in four rounds, 30 nets
in all, and ``signoff run signoff/cerredo_dprx-trigger.toml --only
frozen,routing,placement,goals`` on its final database passed placement, frozen
(cells_added 10, cells_removed, cells_resized and cells_moved 0,
nets_rerouted 29) and routing (6 of 6 items), and its goals passed but for
the bench throughput goal of the locked limits, which that selection does not
measure. The
run was stopped before the sign-off runs and own checks of
either release had finished, so it has no figures of its own.


Run 18 is ``make signoff`` on a clean checkout of commit a259860 with an empty
build folder, at 12 flow threads, with a CI test of the same commit beside it
for its first hour. The 1.0 layout reached its GDS in 1 hour 44 minutes, the
route on the ECO rounds' guides took 48 minutes, and one closing round
repaired slew and routed the block again; ``base_eco`` was complete 3 hours 38
minutes in. Its final DEF
and netlist are byte for byte those of run 17. The 1.0 sign-off run ended at
SIGNOFF PASS (28 checks passed) with the figures of run 13. The 1.1 ECO added
10 cells, 19 fillers and decaps gave way, and its four route rounds routed 24,
9, 4 and 4 nets, with 11, 11, 4 and 0 violations of routed nets by its check
and 0, 7, 17 and 19 keep-outs; the 30 nets routed are those of run 17, though
the final DEF differs from run 17's, whose rounds ran under two versions of
the check. The 1.1 sign-off run ended at SIGNOFF PASS (29 checks passed). The
own checks of both releases ran to their end, but the build folder was gone
before their logs were read, so run 18 has no own-check result and no figures
in the targets table; run 19 repeats it.

Run 19 is ``make signoff`` on a clean checkout of commit a259860 with an empty
build folder, at 12 flow threads, with nothing else running on the machine.
The 1.0 layout reached its GDS in 32 minutes (detailed routing at 14,613,
1,369, 630, 3 and 0 violations, as in run 13). The ECO rounds and the route on
their guides (14,646, 1,445, 622, 2, 2 and 0) followed, and the closing rounds
found 14 pins over their slew limit in uhbr, repaired them and routed the
block again (14,672, 1,227, 619, 4 and 0); the hbr round then found nothing to
repair (worst setup +176.83 ps). ``base_eco`` was complete 1 hour 29 minutes
in. Its 1.0 sign-off run ended at SIGNOFF PASS (28 checks passed) and wrote
into ``runs/signoff.csv`` the figures of run 13, unchanged, and its own checks
passed with the figures of run 13: reset (12 runs), scan (8,971 flops), rate
switch with SDF at SS and FF (41 minutes), and the timing checks (insertion
321.9 / 326.3 ps, skew 39.3 / 37.7 ps, port window 24.6 / 23.3 ps, SLVT
6.93%). The 1.1 ECO on that database took 17 minutes to its GDS: 10 cells
added, 19 fillers and decaps gave way, and the four route rounds of run 18
(24, 9, 4 and 4 nets; 11, 11, 4 and 0 violations of routed nets; 19 keep-outs
at the end), about 2 minutes a round. Its sign-off run ended at SIGNOFF PASS
(29 checks passed) and its own checks all passed: reset (12 runs), scan
(8,972 flops, chain 2 one longer), rate switch with SDF at SS and FF (43 minutes) and the timing
checks with the figures of 1.0. The gating table of 1.0 came out identical to the committed one. The whole run took 2 hours 35 minutes and ended with exit status 0.
:doc:`eco_trigger` has the ECO's rounds and :doc:`signoff` the excerpts.

Run 20 is ``make signoff`` on a clean checkout of commit 01fd0e8, the first
sources with the RTL repairs of release 1.2, at 12 flow threads, with bench,
mutant and probe simulations of up to 6 threads beside it. Synthesis gave
51,024 cells, placement timing read +10.3 ps of setup in uhbr, and ``base``
reached its GDS in 37 minutes (detailed routing at 15,180, 1,439, 628, 4 and
0 violations). A probe of the false-lock repair with two and four skewed lanes
then found two ways in which the block still stayed on a false frame timing
(lanes split across the true and the false position, either never deskewed or
deskewed and locked out of step), so the RTL changed again and run 20 was
stopped by hand during the whole detailed route of ``base_eco``. It has no
sign-off.

Run 21 is ``make signoff`` on a clean checkout of commit d24fe84, the sources
with every RTL repair of release 1.2, at 12 flow threads, with short bench and
mutant runs of the next commits beside it for its first 30 minutes.
Synthesis gave 51,240 cells (51,231 in sign-off's count), placement timing
read +121.6 ps in uhbr, and ``base`` reached its GDS in 34 minutes (detailed
routing at 8,007, 866, 421, 1 and 0 violations, no global route overflow).
The ECO rounds buffered 7 input ports, found nothing to repair in hbr setup,
repaired hold in uhbr (475 nets touched), hbr and shift, and put 8 balance
buffers after the apb test mux (the apb tree 85.2 ps before the link tree at
FF with none, 2.5 ps with eight). The route on their guides ended at 0
violations (8,067, 880, 474, 1 and 0), and the closing rounds found nothing to
repair (setup +120.77 ps uhbr and +149.96 ps hbr, hold +9.23 ps, no pin over
its slew or capacitance limit). ``base_eco`` was complete 1 hour 12 minutes in
and the views 1 hour 27 minutes in, with every model within 3.3 ps of the
database.

``signoff run signoff/cerredo_dprx.toml -D run=base_eco --record`` ended at
SIGNOFF PASS (28 checks passed) and wrote the figures in
``runs/signoff.csv``. Three own checks passed: reset (12 runs, none unknown),
scan (8 chains of 1,125 flops and 3 lockup latches shift exactly) and the
gating table (every margin positive, written to the clock checks document).
Two failed, and the whole run ended with exit status 2 after 95 minutes:

- The rate-switch simulation of the final netlist stopped at 380 ns at SS and
  at FF: ``BENCH FAIL apb_pready=x apb_pslverr=x after presetn release``. The
  same netlist fails in the same way without SDF, and the RTL simulation of
  the case passes. The unknown was traced back through the netlist: the link
  registers' map handshake goes unknown from the map engines, where
  ``next_word`` (a register without a reset, loaded by a map command) stays X
  at the first map clear, at 220.5 ns, and feeds the clear's end. Under a
  map command the logic of bit 0 is ``(QN | a) & !(QN & b)`` with ``a`` 0 and
  ``b`` 1, which is 0 for either value of ``QN`` but X for an unknown one; all
  2^25 inputs of the cones of the eight bits give 0 under a command, so this
  register alone is an artifact of the four-state cell models. A trial of the
  check with every plain flop started at a seeded random value still stopped
  at SS (seed 1: ``err_trigger`` unknown at 2,654 ns; seed 2: the APB
  response unknown at 380 ns), so other unknowns remain, and the trial was
  withdrawn. A synthesis of the RTL with ``next_word`` reset ran on past
  380 ns and stopped at 1,662 ns on ``err_trigger``, unknown through the
  comparator's miscorrected-verdict records.
- The port-register window at FF is 28.9 ps in uhbr and hbr against 25 ps
  (21.8 ps at SS). ``status_uhbr`` and ``status_aligned[1]`` to ``[3]`` are
  clocked 27 to 29 ps after the mean of the 87 port registers (199.9 ps at FF,
  uhbr). Insertion (316.9 / 320.9 ps at SS), skew (46.5 / 48.8 ps) and the SLVT
  share (7.08%) passed.

Both stand in ``signoff/pending``.

Both failures of run 21 were traced to their causes before run 22.

- The unknowns of the rate-switch simulation came from two registers without
  a reset whose load the synthesized gates cannot resolve from an unknown old
  value. Beside the map engines' ``next_word``, the decoders' syndrome sums are
  loaded with a codeword's first symbol at each frame start, but the gates of
  that load in lane 2's second interleave kept an unknown sum (traced in the
  simulation of a synthesized netlist without SDF, every flop started unknown:
  the sums of syndromes 1 and 3 stayed unknown across each frame start from
  868.5 ns, and the Chien search of that interleave never left X). Commit
  420e351 clears both on the datapath reset. The same simulation of a netlist
  synthesized from that commit passed the whole case (BENCH PASS at 26,076 ns,
  every flop started unknown), where run 21's stopped at 380 ns. Neither value
  reaches a port in the RTL, and the bench and mutant runs of that commit
  passed as before (18 of 18 bench items, mutants 30 of 30 and 18 of 20).
- Four status registers shared leaves that came about 17 ps after the other
  output registers. A first ECO round (``uhbr:window``) now measures the port
  registers at FF on the routed and extracted database and moves the clock pin
  of each one more than 12.5 ps from the others' mean to a better leaf of its
  own tree. On run 21's database it moved ``status_uhbr`` and
  ``status_aligned[1]`` to ``[3]`` to a leaf 7 to 13 um away, and after the
  route on the guides the clock report read a window of 14.4 ps at SS and
  14.8 ps at FF (uhbr, SPEF extracted in the trial), against 21.8 and 28.9 ps.
  A first trial, with a 10 ps aim and distance weighed at 10 um a picosecond,
  moved the lane 0 input registers to leaves 40 to 68 um away and was dropped.

Run 22 is ``make signoff`` on a clean checkout of commit 420e351, at 12 flow
threads, with the routing trial above beside it for its first 55 minutes.
Synthesis gave 51,421 cells in sign-off's count, placement timing read
+124.5 ps in uhbr, and ``base`` reached its GDS in 36 minutes (detailed
routing at 15,328, 1,115, 583, 4 and 0 violations, no global route overflow).
The window round found the port registers 28.1 ps wide at FF and moved six
status registers (``status_lock``, ``status_uhbr`` and ``status_aligned[0]``
to ``[3]``, from leaves at about 221 ps) to one leaf at 196.0 ps, 10 to 21 um
away. The other rounds buffered 7 input ports, found nothing to repair in hbr
setup, repaired hold in uhbr (226 buffers), hbr (5) and shift (134), and put
8 balance buffers after the apb test mux (86.9 ps before the link tree at FF
with none, 4.4 ps with eight). The route on their guides ended at 0
violations (15,373, 1,203, 683, 15, 1, 1 and 0), and the closing rounds found
nothing to repair (setup +109.68 ps uhbr and +146.23 ps hbr, hold +12.40 ps,
no pin over its slew or capacitance limit). ``base_eco`` was complete 1 hour
14 minutes in and the views 1 hour 20 minutes in.

``signoff run signoff/cerredo_dprx.toml -D run=base_eco --record`` ended at
SIGNOFF PASS (28 checks passed) and wrote the figures in
``runs/signoff.csv``. Every own check passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 21
     - Run 22
   * - four-state reset simulation
     - 12 runs, none unknown
     - 12 runs, none unknown
   * - scan shift
     - 8 chains of 1,125 flops, 3 lockup latches
     - 8 chains of 1,125 flops, 3 lockup latches
   * - rate switch with SDF
     - fails at SS and FF at 380 ns
     - BENCH PASS at SS and FF, three locks (rate mux delay 55.0 / 32.0 ps)
   * - insertion at SS, uhbr / hbr
     - 316.9 / 320.9 ps
     - 325.2 / 329.2 ps
   * - skew at SS / FF
     - 46.5 / 48.8 ps
     - 46.8 / 50.8 ps
   * - port-register window at SS / FF
     - 21.8 / 28.9 ps (missed at FF)
     - 13.9 / 10.1 ps
   * - SLVT share
     - 7.08%
     - 6.99%
   * - gating table
     - every margin positive
     - every margin positive

The own checks started once the views were written, and the rate-switch
simulation, the longest of them, took 33 minutes. The whole run took 1 hour
53 minutes and ended with exit status 0. The gating table of the clock checks
document is that of run 22.

Release 1.3 comes from a false lock that release 1.2 did not end. A pattern
table of one entry that holds the last 16 bits of the alignment word at
payload bits 72 to 87 puts the whole word at every UHBR block start, at the
same frame bits in every frame. On the RTL of release 1.2, RUN restarts in a
throwaway sweep of every frame phase ended on a block start 384 times in 396
on one lane (for example LINK_STATUS 0x63 and, over the 58 frames after the
lock, 6,462 bit errors and 110 uncorrectable codewords out of 11,474 words
checked on a link without error). The false frames compare mostly right, 3 to
4 bad words a frame, so no frame was misaligned. The directed case
false_lock_block shows it on that RTL::

   BENCH FAIL status_lock=1, not 0, after 34 words (script line 18, 94016.600 ns, word edge 3808)

Each lane now confirms its frame timing in every lock with a verdict in which
both of its codewords decode (commit 873fd81). Two reviews of the rule from
the specification and the RTL changed it twice before the layout: counting
failed verdicts and sync loss as misaligned frames (commit c922ee6) relocked
on the transmitter's timing under failing codewords, and one decoded codeword
(commit ee400fa) let a table that repeats one interleave within the frame
confirm a false timing (see the design review). A ``make signoff`` of each of
those two commits was stopped in detailed routing when the rule changed.

Run 23 is ``make signoff`` on a clean checkout of commit 873fd81, at 12 flow
threads, with bench, mutant and sweep simulations beside it. Synthesis gave
51,460 cells in sign-off's count, and ``base`` reached its GDS in 38 minutes
(detailed routing at 15,072, 1,226, 615, 1 and 0 violations, no global route
overflow). The window round found the port registers 17.4 ps wide at FF and
moved four of them. The other rounds buffered 8 input ports, found nothing
to repair in hbr setup, repaired hold in uhbr (197 buffers), hbr (2) and shift
(148), and put 8 balance buffers after the apb test mux (1.1 ps between the
apb and link trees at FF). The route on their guides ended at 0 violations
(15,229, 1,235, 683, 14 and 0), and the closing rounds found nothing to repair
(setup +72.10 ps uhbr and +96.99 ps hbr, hold +11.54 ps, +5.10 ps in shift).
``base_eco`` was complete 1 hour 27 minutes in and the views 1 hour 30
minutes in, with every model within 3.4 ps of the database.

``signoff run signoff/cerredo_dprx.toml -D run=base_eco --record`` ended at
SIGNOFF PASS (28 checks passed) and wrote the figures in
``runs/signoff.csv``. The worst setup path at SS in uhbr, +72.1 ps against
+109.7 ps in run 22, runs from ``u_comparator.oos_word`` to
``u_counters.count[613]``, outside the logic that the release changed. Every
own check passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 22
     - Run 23
   * - four-state reset simulation
     - 12 runs, none unknown
     - 12 runs, none unknown
   * - scan shift
     - 8 chains of 1,125 flops, 3 lockup latches
     - 8 chains of 1,126 to 1,127 flops (9,015), 3 lockup latches
   * - rate switch with SDF
     - BENCH PASS at SS and FF, three locks (rate mux delay 55.0 / 32.0 ps)
     - BENCH PASS at SS and FF, three locks (rate mux delay 55.0 / 32.0 ps)
   * - insertion at SS, uhbr / hbr
     - 325.2 / 329.2 ps
     - 314.4 / 318.6 ps
   * - skew at SS / FF
     - 46.8 / 50.8 ps
     - 43.6 / 44.8 ps
   * - port-register window at SS / FF
     - 13.9 / 10.1 ps
     - 17.0 / 13.0 ps
   * - SLVT share
     - 6.99%
     - 6.93%
   * - gating table
     - every margin positive
     - every margin positive

The own checks started once the views were written, and the rate-switch
simulation, the longest of them, took 43 minutes. The whole run took 2 hours
18 minutes and ended with exit status 0. The gating table of the clock checks document is that of
run 23.

Release 1.4 comes from a fault of release 1.3 on the transmitter's own
timing. A lane that got no verdict in which both of its codewords decode,
among those taken in lock frames 3 to 6, was sent searching at the start of
lock frame 6, so a link whose codewords fail from the start of a lock
relocked every 11 frames: PRBS7 with three symbol errors in one codeword of
lane 0 in every frame, miscorrecting patterns, random bit errors at 3e-3 on
one lane, and frames lost to sync. The directed case failing_codewords shows
it on the RTL of release 1.3::

   BENCH FAIL status_lock=0 after 18 of 9584 words that must stay locked (script line 6, 2163.600 ns, word edge 1987)

A lane now leaves a timing only after four misaligned frames in a row, and a
frame is misaligned for a lane when neither of the lane's frame control
copies holds a frame control code, beside the 32 bad words of release 1.2
(commit 51cb60d). A review of that commit from the specification and the RTL
found a false timing whose payload carries the pattern and a frame control
code and loses sync within the first 20 words of every frame: it counted only
its 16 compared bad words, and 492 of 1,000 RUN restarts in a throwaway
simulation of the link datapath ended there. Counting a lane's bad words over
the words lost to sync as well (commit 69cb21c) ended it in all 1,000. A
``make signoff`` of 51cb60d was stopped in detailed routing when the rule
changed.

Run 24 is ``make signoff`` on a clean checkout of commit 69cb21c, at 12 flow
threads, with bench and review simulations beside it. Synthesis gave 51,402
cells in sign-off's count, placement timing read -6.8 ps in uhbr (the link
reset synchronizer to ``u_counters.held[647]`` with ideal clocks, met after
the tree), and ``base`` reached its GDS in 42 minutes (detailed routing at
15,141, 1,260, 624, 10 and 0 violations, no global route overflow). The
window round found the port registers 32.3 ps wide at FF and moved
``status_lock`` and ``status_aligned[0]`` and ``[1]`` from leaves at about
224 ps to one at 190.2 ps. The other rounds buffered 7 input ports, found
nothing to repair in hbr setup, repaired hold in uhbr (196 buffers), hbr (7)
and shift (144), and put 9 balance buffers after the apb test mux (88.2 ps
before the link tree at FF with none, 4.7 ps after it with nine). The route
on their guides ended at 0 violations (14,795, 1,280, 563, 12, 1, 1 and 0),
and the closing rounds found nothing to repair (setup +72.76 ps uhbr and
+186.58 ps hbr, hold +11.14 ps in shift, no pin over its slew or capacitance
limit). ``base_eco`` was complete 1 hour 28 minutes in and the views 1 hour
36 minutes in.

That checkout's bench still held the cases of release 1.3, so its sign-off
run passed every other check and failed the bench, coverage, mutants and
gatesim on the two runs that play confirmation and false_lock_block, which
expect release 1.3's drops::

   fail run/test=lanes,lane_gating,alignment_loss,confirmation: BENCH FAIL status_lock=1, not 0, after 1599 words (script line 6, 54253.600 ns, word edge 5567)
   fail run/test=false_lock,false_lock_lanes,false_lock_near,false_lock_block: BENCH FAIL status_lock=0, not 1, after 1 words (script line 17, 93785.600 ns, word edge 3577)

The ``make signoff`` was stopped in its rate-switch simulation, and run 24
was completed by ``make signoff`` at commit 5c7ce23 in the same checkout,
whose bench holds the cases of release 1.4. The RTL, constraints, flow and
scripts are the same at both commits, so the flow stages from synthesis to
the final report were kept by their content stamps, and the ECO rounds,
the views, the sign-off run with ``--record`` and the own checks ran again.
The ECO rounds gave the same results as the first time, round by round
(the same moves, buffers and violation counts, and the same figures in the
sign-off), and
``signoff run signoff/cerredo_dprx.toml -D run=base_eco --record`` ended at
SIGNOFF PASS (28 checks passed) and wrote the figures in
``runs/signoff.csv``. The worst setup path at SS in uhbr, +72.8 ps, runs from
``u_counters.count[192]`` to ``u_counters.count[197]``, and hbr rose from
+97.0 to +186.6 ps. Equivalence was proved for every output and register,
where run 23 left 7 compare points to random simulation. Every own check
passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 23
     - Run 24
   * - four-state reset simulation
     - 12 runs, none unknown
     - 12 runs, none unknown
   * - scan shift
     - 8 chains of 1,126 to 1,127 flops (9,015), 3 lockup latches
     - 8 chains of 1,126 flops (9,008), 3 lockup latches
   * - rate switch with SDF
     - BENCH PASS at SS and FF, three locks (rate mux delay 55.0 / 32.0 ps)
     - BENCH PASS at SS and FF, three locks (rate mux delay 55.0 / 32.0 ps)
   * - insertion at SS, uhbr / hbr
     - 314.4 / 318.6 ps
     - 327.4 / 332.3 ps
   * - skew at SS / FF
     - 43.6 / 44.8 ps
     - 54.7 / 56.6 ps
   * - port-register window at SS / FF
     - 17.0 / 13.0 ps
     - 11.7 / 12.5 ps
   * - SLVT share
     - 6.93%
     - 7.04%
   * - gating table
     - every margin positive
     - every margin positive

The own checks started once the views were written, and the rate-switch
simulation, the longest of them, took 41 minutes. The second ``make signoff``
took 1 hour 39 minutes and ended with exit status 0. The gating table of the clock checks document is that of run 24.
