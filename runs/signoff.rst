Sign-off runs
=============

Each excerpt below is copied from the output of ``signoff run
signoff/cerredo_dprx.toml`` on the database named. The whole reports stay in
the build folder and are not committed.

Run 10, final database without GDS
----------------------------------

``signoff run signoff/cerredo_dprx.toml -D run=layout``. The flow had removed
run 10's GDS before sign-off reached it (see :doc:`runs`), so DRC and LVS did
not run. The final netlist that sign-off wrote from the database named each
scan lockup latch and the net on its output alike, so every check that reads
that netlist stopped::

   ERROR rtl   ... ERROR: Cannot add cell `\scan_lockup_0_0' because a signal
               with the same name was already created

The ECO rounds now rename such nets in the database. The checks that ran
found::

   FAIL  electrical   fail port_buffers: 9 ports meet logic with no buffer or pad
                      between: clk_hbr, clk_uhbr, scan_in[0], scan_in[5], scan_in[7] and 4 more
   FAIL  slack        fail removal/shift/SS: -0.014232 ns, link_rst_n to
                      u_clocks.u_link_reset_sync.first_stage$_DFF_PN0_/RESETN
                      fail setup/hbr/SS: -0.026844 ns, scan_en to u_apb.req_wdata[7]$_DFFE_PP_/SE;
                      95 of 27720 endpoints miss
                      fail hold/shift/SS: -0.11891 ns, u_apb.hold_request$_SDFF_PN1_/QN to
                      u_link_reset.u_hold_sync.first_stage$_DFF_PN0_/D; 25 of 27716 endpoints miss
                      fail hold/shift/FF: -0.097934 ns, u_apb.req$_SDFFE_PN0P_/QN to
                      u_link_regs.u_req_sync.first_stage$_DFF_P_/D; 170 of 27716 endpoints miss
   FAIL  sdc          fail input_delay/uhbr: phy_rx_data[0] ... and 77 more: [-0.007253, 0.3327] ns
                      against the pin edge at SS (min at most 0.06, max at least 0.4)
   PASS  placement, size, grid, design, macros, routing, bench, corners, mutants,
         constrained, clocks, exceptions, goals

A copy of the same database with the lockup nets renamed (``-D run=run10fix``,
``--only size,equiv,rtl,structure,crossings,gatesim``) then gave::

   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   FAIL  rtl          fail registers: 1135 of 9163 registers' next states differ from the RTL
   FAIL  structure    fail unread_input: apb_paddr[0], apb_paddr[1]
   FAIL  crossings    9 of 17 items passed

The rtl misses came from state registers that synthesis re-encodes
(``target_q``, ``operation``, ``active``, ``state``) and from the registered
8b/10b lookup that it moves ahead of the table, which had no partner of the
same name; the crossing misses from patterns that gave the handshake data to
the synchronizer entries, a status bit without an entry and the leg enables in
shift. With those listed in the configuration, the same copy gave::

   PASS  structure    7 of 7 items passed
   PASS  crossings    18 of 18 items passed
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 5 of 28452 compare points rest on 20000 random cycles

The PHY data delays were changed after the sdc finding (see the constraints'
comments).

First full pass, run ``base_eco``
---------------------------------

``signoff run signoff/cerredo_dprx.toml -j 8 --record`` on run 11 after its
ECO rounds and second route. It wrote ``runs/signoff.csv``::

   PASS  lock, placement, size, grid, structure, design, lvs, parasitics,
         corners, macros, equiv, routing, power, crossings, constrained,
         clocks, exceptions, bench, ir, coverage, gatesim, rtl, mutants, goals
   N/A   frozen, rebuilt, antenna (the kit has no antenna rules), levels,
         faults, record (15 figures written, not compared)
   FAIL  electrical   fail port_buffers: 4 ports meet logic with no buffer or pad
                      between: scan_out[0], scan_out[1], scan_out[2], scan_out[4]
   FAIL  slack        fail setup/hbr/SS: -0.018048 ns (at least 0), scan_en to
                      u_apb.prdata[18]$_SDFFE_PN0P_/SE; 76 of 27720 endpoints miss,
                      by 0.7116 ns in all
                      fail pending/hold/shift/*: nothing fails under the pending
                      row cerredo_dprx:slack:hold/shift/*: remove the row
   FAIL  sdc          fail input_delay/uhbr: phy_rx_data[0] ... and 77 more:
                      [-0.02066, 0.3193] ns against the pin edge at SS
                      fail input_delay/hbr: [-0.02277, 0.4112] ns against the pin edge at SS
   FAIL  drc          fail rule/M8.S.1: 612 of 'Min. spacing between two M8' edges,
                      when both edges are >= 80 nm : 40nm' at (92.61, 69.88) ...
                      fail rule/V6.S.1-2-3: 39 of 'Min. spacing between V6 : 45nm'
                      at (84.51, 100.56) ...
   figures: synth_cells=50898 die_area_um2=22642 core_area_um2=21355
            cell_area_um2=7994.7 wire_length_um=2.8747e+05 power_mw=93.694
            setup_slack_ns=-0.018048 hold_slack_ns=0.011212
   SIGNOFF FAIL cerredo_dprx (not signed off): 24 passed; failed: drc, slack,
   electrical, sdc

Worst slack by mode at SS: setup +17.0 ps (uhbr), -18.0 ps (hbr), +530.7 ps
(shift); hold +35.9 ps at SS and +11.2 ps at FF in every mode. Static drop:
VDD 1.90% (13.3 mV), VSS 1.47% (10.3 mV). The shift hold misses of every
earlier run (down to -162.8 ps before the shift round) are gone, and so are
the removal miss of run 10 and the 9 unbuffered inputs.

The sdc finding is the PHY data delays. Without a reference pin sign-off read
them 67 ps (run 10) short of the pin edge, and with the first pin behind the
clock port as reference (the constraints of this run) 81 ps short. The
constraints now name the clock port itself as reference once the tree is
built, which passed the sdc check on run 10's database. OpenSTA takes the
clock's arrival at that port as the ideal source, so the timing is the same as
without a reference; what sign-off measures as the pin edge was not worked out.

The timing group was then run again on the same database with the constraints
of this commit (``--only sdc,slack,constrained,exceptions,clocks,electrical``)::

   PASS  sdc          32 of 32 items passed
   PASS  clocks, constrained, exceptions
   FAIL  electrical   fail port_buffers: scan_out[0], scan_out[1], scan_out[2], scan_out[4]
   FAIL  slack        fail setup/hbr/SS: -0.018048 ns ... 76 of 27720 endpoints miss
   figures: setup_slack_ns=-0.018048 hold_slack_ns=0.011212

The slack figures are those of the whole run, as expected for an unchanged
timing.

Run 12, ECO database ``base_eco``
---------------------------------

``signoff run signoff/cerredo_dprx.toml -D run=base_eco --record -j 9`` in
the clean checkout, on the database of the ECO rounds as ``make eco-rounds
ECO_FROM=4`` left it. The checkout was brought to a later commit while the
run went on, so the exceptions check read other line numbers than the
sessions had timed; that failure is an artifact of the run::

   FAIL  slack        fail hold/uhbr/SS: -0.14744 ns (at least 0), phy_rx_data[7] to
                      gen_lane[0].u_frontend.input_word[7]$_DFF_P_/D; 80 of 18718 endpoints miss
   FAIL  electrical   fail slew/uhbr/FF: 4 pins over; worst _65783_/A 0.3207 ns (at most 0.32)
   FAIL  routing      fail rules/Min_Area/M2: 14293 ...
                      note: no wire has a patch: extract_parasitics drops them, so write the
                      database and the DEF before it
   FAIL  drc          fail rule/V1.M2.EN.2: 13740 of 'enclosure of V1 by M2 on one side : 5nm'
                      fail gds/wires: 10 wires, vias or pins of the database are missing from the GDS
   FAIL  lvs          fail gds/wires: 10 wires, vias or pins of the database are missing from the GDS
   FAIL  exceptions   fail reasons: 6 of 27 exceptions have no reason ... constraints/uhbr.sdc:91
   PASS  lock, placement, size, structure, grid, design, crossings, equiv, parasitics,
         corners, coverage, bench, macros, constrained, clocks, sdc, power, gatesim, ir,
         mutants, rtl, goals

``signoff run signoff/cerredo_dprx.toml -D run=base --only drc -j 4`` on the
flow's own route of the same checkout, before the ECO::

   PASS  drc          3 of 3 items passed, 642 s

Run 12, ``base_eco2`` and ``base_eco3``
---------------------------------------

``base_eco2`` is ``base_eco`` after one more uhbr hold round (447 buffers) and
the flow's own route steps. ``signoff run signoff/cerredo_dprx.toml -D
run=base_eco2 --record -j 10``::

   FAIL  electrical   fail slew/uhbr/SS: 1 pins over; worst _61932_/A2 0.3282 ns (at most 0.32)
   SIGNOFF FAIL cerredo_dprx (not signed off): 27 passed; failed: electrical

``base_eco3`` is ``base_eco2`` with the driver of that net (_61929_, AO21x1)
swapped to its SLVT twin by ``flow/cerredo_dprx/eco_vt.tcl``, then the final
report and GDS. ``signoff run signoff/cerredo_dprx.toml -D run=base_eco3
--record -j 14``::

   PASS  electrical   19 of 19 items passed
   PASS  slack        72 of 72 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 48 of the die's 238 windows; --seed draws others
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed   (VDD 2.0353 %, VSS 1.7979 %)
   figures: ... die_area_um2=22754 cell_area_um2=7972.8 power_mw=93.648
            setup_slack_ns=0.10546 hold_slack_ns=0.013204
   SIGNOFF PASS cerredo_dprx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Run 13, ``make signoff`` on a clean checkout
--------------------------------------------

``make signoff`` on a clean checkout of commit 2575e23 ran ``signoff run
signoff/cerredo_dprx.toml -D run=base_eco --record -j 8`` on the database of
its own ECO stage::

   PASS  lvs          7 of 7 items passed, 145 s
   PASS  electrical   19 of 19 items passed, 330 s
   PASS  slack        72 of 72 items passed, 331 s
   PASS  ir           2 of 2 items passed, 749 s
   PASS  drc          3 of 3 items passed, 979 s
   PASS  mutants      2 of 2 items passed, 1078 s
   figures: bench_checked_mbps=80000 bench_checked_mbps_hbr=32401 synth_cells=50898 die_area_um2=22754
            core_area_um2=21464 cell_area_um2=7966.5 wire_length_um=2.8729e+05 power_mw=93.652 period_ns=1
            setup_slack_ns=0.10918 hold_slack_ns=0.012292 timed_endpoints=65385 exceptions=27
            excepted_endpoints=1140 max_delays_ns=1
   SIGNOFF PASS cerredo_dprx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst paths of the slack group::

   pass setup/uhbr/SS : 0.10918 ns (at least 0), u_counters.count[160]$_SDFF_PP0_/QN to u_counters.count[167]$_SDFF_PP0_/D
   pass setup/hbr/SS : 0.17683 ns (at least 0), u_apb.req_addr[1]$_DFFE_PP_/QN to u_link_regs.table_addr[7]$_SDFFE_PN0P_/D
   pass setup/shift/SS : 0.33656 ns (at least 0), u_clocks.u_rate_mux.uhbr_on$_DFFE_PN0P_/QN to u_clocks.u_rate_mux.u_uhbr_gate.u_cell/ENA
   pass hold/uhbr/FF : 0.012292 ns (at least 0), u_deskew.gen_lane[0].delay_line[115]$_DFF_P_/QN to u_deskew.gen_lane[0].delay_line[21]$_DFF_P_/SI
   pass drop/VDD : 2.0353 % (at most 3), 14.2 mV at gen_map[5].u_map_engine.u_ram.u_macro (131.35, 86.304)
   pass drop/VSS : 1.7979 % (at most 3), 12.6 mV at gen_map[4].u_map_engine.u_ram.u_macro (111.748, 85.92)

The deck samples 48 of the die's 238 windows in a run. Four more draws on the
same database, ``signoff run signoff/cerredo_dprx.toml -D run=base_eco --only
drc --seed N -j 4`` for N = 11 to 14, each passed (3 of 3 items). How many
distinct windows the five draws cover together was not worked out.

Release run
-----------

``signoff run signoff/cerredo_dprx.toml -D run=base_eco --release -j 11`` on
run 13's database at commit c39a707, after three bench runs were extended::

   PASS  bench        18 of 18 items passed, 619 s
   PASS  mutants      2 of 2 items passed, 773 s
         pass all : 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
         pass control : 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cerredo_dprx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

An earlier release run at commit e99c1ff, before the bench change, also gave
SIGNOFF PASS with 29 checks passed.

Release 1.1, run 19
-------------------

``make signoff`` on a clean checkout of commit a259860 (run 19, see
:doc:`runs`) ran ``signoff run signoff/cerredo_dprx-trigger.toml --record -j
8`` on the database of the 1.1 ECO stage, beside the 1.0 run of the same
checkout (``-D run=base_eco``, SIGNOFF PASS with 28 checks passed and the
figures of run 13)::

   PASS  frozen       7 of 7 items passed, 169 s
         note: clock_tree: frozen.except allows 1 changes
   PASS  lvs          7 of 7 items passed, 250 s
   PASS  electrical   19 of 19 items passed, 290 s
   PASS  slack        72 of 72 items passed, 291 s
   PASS  routing      6 of 6 items passed, 654 s
   PASS  ir           2 of 2 items passed, 657 s
   PASS  gatesim      24 of 24 items passed, 869 s
   PASS  equiv        6 of 6 items passed, 881 s
   PASS  drc          3 of 3 items passed, 903 s
         note: the deck ran on 48 of the die's 238 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 972 s
   PASS  goals        7 of 7 items passed, 0 s
   figures: bench_checked_mbps=80000 bench_checked_mbps_hbr=32401 synth_cells=50973 die_area_um2=22754
            core_area_um2=21464 cell_area_um2=7967.8 wire_length_um=2.8749e+05 power_mw=93.654 period_ns=1
            setup_slack_ns=0.10868 hold_slack_ns=0.012292 timed_endpoints=65392 exceptions=27
            excepted_endpoints=1144 max_delays_ns=1
   SIGNOFF PASS cerredo_dprx-trigger: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The items of the frozen and goals checks, from the run's report::

   frozen  ports, pins, pin_order, outline, placement, clock_tree: 0 changes each
           listed: 0 frozen.except names that match no change
           cells_added 10, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 29
   goals   bench_checked_mbps 80000 (at least 80000), die_area_um2 22754 (at most 22760),
           cells_added 10 (at most 10), cells_moved, cells_removed, cells_resized 0 (at most 0),
           nets_rerouted 29 (at most 60)

Worst slack by mode at SS: setup +108.7 ps (uhbr), +176.1 ps (hbr) and +336.6
ps (shift), against +109.2, +176.8 and +336.6 ps in 1.0; hold +12.3 ps (FF) in
every mode, as in 1.0. IR drop VDD 2.0353% and VSS 1.7979%, as in 1.0. The
mutant run caught 29 of 30 and 18 of 20 on the patched copy, with the
survivors 24, 94 and 98 of 1.0.

Release run of 1.1
------------------

``signoff run signoff/cerredo_dprx-trigger.toml --release -j 12`` on run 19's
ECO database at commit bd27c0d, whose ``runs/signoff.csv`` holds the 1.1 rows
that run 19 wrote (11 minutes)::

   PASS  frozen       7 of 7 items passed, 164 s
   PASS  drc          3 of 3 items passed, 599 s
   PASS  mutants      2 of 2 items passed, 623 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cerredo_dprx-trigger: 30 passed; not applicable: antenna, rebuilt, levels, faults

Run 21, release 1.2 sources
---------------------------

``signoff run signoff/cerredo_dprx.toml -D run=base_eco --record -j 8`` on
run 21's database, from ``make signoff`` on a clean checkout of commit
d24fe84::

   PASS  lock, placement, size, grid, structure, design, lvs, crossings, equiv,
         parasitics, electrical, corners, macros, power, coverage, bench,
         routing, ir, constrained, clocks, exceptions, sdc, drc, gatesim, rtl,
         mutants, goals
   PASS  slack        72 of 72 items passed, 392 s
   N/A   frozen, antenna (the kit has no antenna rules), rebuilt, levels,
         faults, record (15 figures written, not compared)
   figures: bench_checked_mbps=80000 bench_checked_mbps_hbr=32401 synth_cells=51231
            die_area_um2=22754 core_area_um2=21464 cell_area_um2=8010.6
            wire_length_um=2.89e+05 power_mw=93.909 period_ns=1
            setup_slack_ns=0.12077 hold_slack_ns=0.009234 timed_endpoints=65588
   SIGNOFF PASS cerredo_dprx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst slack by mode at SS: setup +120.8 ps (uhbr), +150.0 ps (hbr) and +437.3
ps (shift); hold +9.2 ps at FF in every mode, on
``u_counters.held[490]`` to ``u_counters.count[487]`` (scan input). IR drop
VDD 2.26% and VSS 1.80%. The mutant run caught 29 of 30 and 18 of 20, with
survivor 6 (lane 1's pattern compare, bit 10 stuck at 1) beside 94 and 98;
the alignment_loss case at commit 69e48d4 catches mutant 6 (mutant run of the
sign-off configuration on that commit: 30 of 30 with one proved equivalent,
18 of 20). The deck ran on 48 of the 238 windows. The own checks' results are
in :doc:`runs`.

Run 22, release 1.2
-------------------

``signoff run signoff/cerredo_dprx.toml -D run=base_eco --record -j 8`` on
run 22's database, from ``make signoff`` on a clean checkout of commit
420e351::

   PASS  lock, placement, size, structure, grid, design, lvs,
         crossings, parasitics, electrical, corners, coverage, bench, macros,
         power, routing, equiv, ir, constrained, clocks, exceptions, sdc, drc,
         gatesim, rtl, mutants, goals
   PASS  slack        72 of 72 items passed, 218 s
   N/A   frozen, antenna (the kit has no antenna rules), rebuilt, levels,
         faults, record (15 figures written, not compared)
   figures: bench_checked_mbps=80000 bench_checked_mbps_hbr=32401 synth_cells=51421
            die_area_um2=22754 core_area_um2=21464 cell_area_um2=8027
            wire_length_um=2.8799e+05 power_mw=93.977 period_ns=1
            setup_slack_ns=0.10968 hold_slack_ns=0.012403 timed_endpoints=65588
   SIGNOFF PASS cerredo_dprx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst slack by mode at SS: setup +109.7 ps (uhbr), +146.2 ps (hbr) and +433.9
ps (shift); hold +12.4 ps at FF in every mode, on ``u_counters.count[541]``
to ``u_counters.held[541]``. IR drop VDD 2.09% and VSS 1.80%. The mutant run
caught 30 of 30 (one more proved equivalent) and 18 of 20, with survivors 94
and 98. Equivalence rests on random simulation for 8 of 28,542 compare points
(the Chien search's ``root_value[3]`` of several decoders). The deck ran on 48
of the 238 windows. The own checks' results are in :doc:`runs`.

Release run of 1.2
------------------

``signoff run signoff/cerredo_dprx.toml -D run=base_eco --release -j 12`` on
run 22's database at commit b785ac0, whose ``runs/signoff.csv`` holds the
figures that run 22 wrote (13 minutes)::

   PASS  bench        18 of 18 items passed, 77 s
   PASS  drc          3 of 3 items passed, 676 s
   PASS  mutants      2 of 2 items passed, 758 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cerredo_dprx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run 23, release 1.3
-------------------

``signoff run signoff/cerredo_dprx.toml -D run=base_eco --record -j 8`` on
run 23's database, from ``make signoff`` on a clean checkout of commit
873fd81::

   PASS  lock, placement, size, structure, grid, design, lvs, electrical,
         parasitics, corners, crossings, bench, routing, coverage, macros,
         power, equiv, constrained, clocks, exceptions, sdc, drc, ir,
         gatesim, mutants, rtl, goals
   PASS  slack        72 of 72 items passed, 351 s
   N/A   frozen, antenna (the kit has no antenna rules), rebuilt, levels,
         faults, record (15 figures written, not compared)
   figures: bench_checked_mbps=80000 bench_checked_mbps_hbr=32401 synth_cells=51460
            die_area_um2=22754 core_area_um2=21464 cell_area_um2=8030.1
            wire_length_um=2.9052e+05 power_mw=94.065 period_ns=1
            setup_slack_ns=0.072096 hold_slack_ns=0.011539 timed_endpoints=65693
   SIGNOFF PASS cerredo_dprx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst slack by mode at SS: setup +72.1 ps (uhbr, ``u_comparator.oos_word`` to
``u_counters.count[613]``), +97.0 ps (hbr) and +427.8 ps (shift); hold
+11.5 ps at FF in every mode, on a syndrome register of decoder 3. IR drop
VDD 2.05% and VSS 1.80%. The mutant run caught 30 of 30 (one more proved
equivalent) and 18 of 20, with survivors 95 and 99. Equivalence rests on
random simulation for 7 of 28,587 compare points (the Chien search's
``root_value[3]`` of several decoders). The deck ran on 48 of the 238
windows. This run's bench is that of commit 873fd81, without the cases
false_lock_block and confirmation, which the release run plays. The own
checks' results are in :doc:`runs`.

Release run of 1.3
------------------

``signoff run signoff/cerredo_dprx.toml -D run=base_eco --release -j 12`` on
run 23's database at commit a7622fe, whose ``runs/signoff.csv`` holds the
figures that run 23 wrote and whose bench holds the cases false_lock_block
and confirmation (14 minutes)::

   PASS  bench        18 of 18 items passed, 76 s
   PASS  coverage     3 of 3 items passed, 89 s
   PASS  drc          3 of 3 items passed, 674 s
   PASS  mutants      2 of 2 items passed, 790 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cerredo_dprx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Coverage is 99.38% of lines and 98.91% of branches, and the mutant run caught
30 of 30 (one more proved equivalent) and 18 of 20, with survivors 95 and 99.

Run 24, release 1.4
-------------------

``signoff run signoff/cerredo_dprx.toml -D run=base_eco --record -j 8`` on
run 24's database, from ``make signoff`` on a clean checkout of commit
69cb21c, completed by ``make signoff`` at commit 5c7ce23 in the same
checkout::

   PASS  lock, placement, size, structure, grid, design, lvs, crossings,
         parasitics, electrical, corners, bench, macros, power, coverage,
         equiv, routing, clocks, exceptions, sdc, constrained, ir, drc, rtl,
         mutants, gatesim, goals
   PASS  slack        72 of 72 items passed, 294 s
   N/A   frozen, antenna (the kit has no antenna rules), rebuilt, levels,
         faults, record (15 figures written, not compared)
   figures: bench_checked_mbps=80000 bench_checked_mbps_hbr=32401 synth_cells=51402
            die_area_um2=22754 core_area_um2=21464 cell_area_um2=8023
            wire_length_um=2.8937e+05 power_mw=94.009 period_ns=1
            setup_slack_ns=0.072763 hold_slack_ns=0.013253 timed_endpoints=65644
   SIGNOFF PASS cerredo_dprx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst slack by mode at SS: setup +72.8 ps (uhbr, ``u_counters.count[192]``
to ``u_counters.count[197]``), +186.6 ps (hbr) and +443.7 ps (shift); hold
+13.3 ps at FF (shift), +13.5 ps at FF in uhbr and hbr, on a syndrome
register of decoder 2. IR drop VDD 2.04% and VSS 1.80%. Coverage is 99.38%
of lines and 98.91% of branches, and the mutant run caught 30 of 30 (one
more proved equivalent) and 18 of 20, with survivors 94 and 98. Equivalence
proved every output, register, clock, reset and macro input, with scan_en
and test_mode at 0. The deck ran on 48 of the 238 windows. This run's bench
is that of release 1.4, with the cases frame_timing, failing_codewords,
failing_verdicts, bit_error_rate and false_lock_sync, and the gate-level runs
played it on the synthesized and the final netlist. The own checks' results
are in :doc:`runs`.

Release run of 1.4
------------------

``signoff run signoff/cerredo_dprx.toml -D run=base_eco --release -j 12`` on
run 24's database at commit 1068b8c, whose ``runs/signoff.csv`` holds the
figures that run 24 wrote (15 minutes)::

   PASS  bench        18 of 18 items passed, 85 s
   PASS  coverage     3 of 3 items passed, 119 s
   PASS  drc          3 of 3 items passed, 730 s
   PASS  mutants      2 of 2 items passed, 854 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cerredo_dprx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
