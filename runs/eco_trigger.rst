Release 1.1 ECO: TRIGGER_MASK bit 2
===================================

Release 1.1 adds a third trigger source, a miscorrected verdict (CONTROL bit
10), as a functional ECO on the routed 1.0 database ``base_eco``. The released
RTL, bench, flow, constraints and sign-off configuration stay as they are. The
RTL and bench changes are patches in ``eco/trigger/``, which ``make eco-copy``
applies to a copy under ``build/eco/trigger``. The ECO stage (``make
trigger-eco``) edits, places and routes the change on the 1.0 database, and
``signoff/cerredo_dprx-trigger.toml`` signs it off with the locked limits and a
``[frozen]`` table on the 1.0 database.

The change
----------

``eco/trigger/trigger.tcl`` finds every object by register, pin or net and
makes three edits.

.. list-table::
   :header-rows: 1

   * - Edit
     - Cells added
     - Objects it starts from
   * - TRIGGER_MASK bit 2, a scan flop on bit 1's clock leaf and scan enable,
       stitched after bit 1 in chain 2
     - SDFHx1 and a copy of the four cells of bit 1's next state that depend
       on bit 1 or on write data bit 9 (HB4xp67, INVx1, NAND2x1, OA211x2)
     - ``u_link_regs.trigger_mask[1]``, ``u_apb.req_wdata[9]``,
       ``u_apb.req_wdata[10]``
   * - miscorrection term, ORed beside the other two sources under the
       word's compare
     - AND4x1 over the stage 4 count, NOR2x1 with bit 2, OR2x2 into the AND2
       that drives ``err_trigger``
     - ``u_comparator.err_trigger``, ``u_comparator.checked_word`` (its next
       state is the compare), ``u_comparator.miscorrected_count[3:0]``
   * - read-back at CONTROL bit 10, ORed at the D pin of ``ack_rdata[10]``
     - NOR3x1 of bit 2 and the two terms of bit 1's write enable that are not
       the write qualifier, OR2x2
     - ``u_link_regs.ack_rdata[10]``, ``u_apb.req_write``

The edit touches 24 nets: 10 new ones and 14 that gain or lose a pin (bit 1's
output, the clock leaf, the scan enable, the reset and write-enable terms,
write data bit 10, the four count bits, and the old drivers of the two D pins
that now pass an OR).

Placement
---------

``eco/trigger/place.py`` puts each new cell into the nearest free site to the
mean of the cells it shares a net with. A site is free when no 1.0 cell but
fillers and decaps stands there, no 1.0 wire or via lies on M1 over the cell,
and none lies on M2 over its pins. No 1.0 cell moves. The fillers and decaps
under the new cells give way (19 in each trial), and the gaps they leave are
filled again (23 new fillers). The frozen check leaves fillers and decaps out,
so the ones that gave way are listed in the ECO's ``place.log``, not under
``frozen.except``; the first trial listed them there and failed with "19
frozen.except names that match no change".

A first trial legalized the new cells with ``detailed_placement`` and every 1.0
cell locked. Its sites had 1.0 M2 wires over the pins of new cells, on 18 nets
that include two leaf clock nets (``clknet_leaf_126`` and ``clknet_leaf_150``,
which clocks ``err_trigger``), so the router could not have reached them
without moving those nets. The placement was then written as above.

Routing
-------

The router rips up and moves neighbouring nets and clock trunks whatever their
wire type, so the touched nets are routed in a session of their own
(``eco/trigger/hold_wires.py``). It reads the placed DEF and turns every other
signal net into special wiring with its own wires, vias and the router's
patches (55,538 nets, 1,040,882 shapes, 87,485 patches), so that they stand as
fixed metal. Global and detailed routing then see only the touched nets.
``eco/trigger/splice.py`` encodes their routes into the placed database, whose
other nets keep their 1.0 wires.

The patches are not in the wire path iterator and are read from the DEF. A
first trial keyed them wrongly (the DEF indents its net names), held none, and
the router stayed at one M2 short for 30 iterations.

The router keeps its spacing to special wiring but not every rule. On run 13's
database the route of the 24 nets took 9 minutes (pin access 5, three passes
at 99, 8 and 0 violations, 556 um of wire, 1,004 vias), and sign-off's routing
check then found 11 corner-spacing violations (20 nm on M2 and M3) between the
new routes and held nets, its DRC deck the one on M2 among them (M2.S.6). The
ECO therefore checks the spliced database with every net ordinary, over the
routed area (``drt::check_drc`` in ``eco/trigger/check_routes.py``), and each
held net in a violation with a routed net is routed with the others in the
next round, up to four rounds. The check found exactly the 11 violations that
sign-off had. Routing the 10 neighbours with the 24 nets cleared them and made
5 more with 5 other held nets.

Two trials tried to keep the router clear of the corner rule instead, with a
guard around each held shape. Guards 2 nm wider on every side of every signal
layer stood at 222 violations after three passes, and guards 2 nm wider on M2
with 9 nm past the ends on M3 at 92 after four, mostly M2 spacing and shorts at
the pins. Both were stopped and dropped. The first takes the on-track spacing
of M3, which is the minimum spacing (18 nm); why the second stalls on M2, whose
tracks leave 21 nm, was not worked out.

Neither the neighbour rounds nor the guards converged: on run 13's database
the neighbour rounds added 10, 5, 2 and 2 held nets, each of them routed again
in full, and a fourth round still had violations. The route was then reworked
in three ways.

- **Threads.** The Python session takes no thread count from the command line,
  so the router ran on one thread: pin access took 9 minutes and a pass up to
  10. The session now sets it (``TRIGGER_THREADS``, the flow's 12).
- **Window.** The scratch session keeps only the window that the round's nets'
  pins span, with 6 um around it, and leaves out every cell, supply shape and
  port outside it. With the 23 nets of the trial below, the window was 75 x 110
  um and 79,846 cells were left out; pin access took 1 minute.
- **Rounds on the last result.** The check of the spliced database decides.
  Each violation of a routed net on M1 or M2, where routes meet pins, brings
  all nets of the violation into the next round, a held neighbour among them.
  Each violation on a higher layer becomes a keep-out for the next round (its
  marker grown by 30 nm on each side, more than the 20 nm corner spacing and
  the 25 nm end-of-line keep-out), and its routed nets are routed again. The
  next round reads the last round's result, so that the other routes, those of
  earlier rounds too, stay as they are. A held clock net in a violation stops
  the ECO. The loop allows six rounds.

Trial of the reworked route
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trial ran the ECO scripts on run 17's routed database before the 1.0 ECO
rounds (``base/5_route.odb``), since the 1.0 database of that run was still
being built. There the edit added 9 cells and touched 23 nets. The rules of
the loop changed during the trial, so its rounds did not all run the committed
rules:

.. list-table::
   :header-rows: 1

   * - Round
     - Nets routed
     - Keep-outs in force
     - Violations of routed nets (check)
     - Rules
   * - 1
     - 23
     - 0
     - 15: 11 corner spacing with held nets (10 on M3, 1 on M2), and 4 of
       one net with itself on M2, an 8 nm notch between the enclosures of a
       VIA12 and a VIA23 of ``net3188``
     - every round routed all nets
   * - 2
     - 24 (``_27420_`` added)
     - 14
     - 1 (M3 corner spacing)
     - every round routed all nets
   * - 3
     - 24
     - 15
     - 1 (M3 corner spacing)
     - every round routed all nets
   * - 4
     - 1 (``net3330``)
     - 16
     - 2 (M2 corner spacing with ``_27420_`` and ``_27418_``)
     - rounds on the last result; a keep-out also on M2
   * - 5
     - 3
     - 17
     - 1 (a short on M2 with held ``table_wdata[14]``, beside the M2
       keep-out of round 4 at the pin of ``net3330``)
     - rounds on the last result; M2 violations routed again
   * - 6
     - 2
     - 17
     - 0
     - as committed

The router ended every round with one M2 spacing violation between
``net3330`` and the held net ``_29167_``, which the check with every net
ordinary does not find. The check also found 179 to 194 violations in its area
that involve no routed net, on this database before the 1.0 ECO rounds; on run
13's final database the check had found only the 11 violations of routed nets.
A round took about 7 minutes at 10 threads, with the 1.0 flow of run 17
running beside it.

ECO on run 17's 1.0 database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` of run 17 (:doc:`runs`) ran the ECO stage on its own 1.0
database ``base_eco``. The edit added the same 10 cells as on run 13's
database, touched the same 24 nets, and 19 fillers and decaps gave way. The
route check's rule for a net's violation with itself was added between rounds
2 and 3 (commit e8c1a29); the other rounds ran the rules of commit 6ab168b.

.. list-table::
   :header-rows: 1

   * - Round
     - Nets routed
     - Violations of routed nets (check)
     - Next round
   * - 1
     - 24, the change's nets
     - 11 corner spacing (7 on M3, 4 on M2), all with held nets
     - 7 keep-outs; ``_28494_``, ``_28918_``, ``_29312_`` and
       ``table_wdata[33]`` routed with the nets of the M2 violations
   * - 2
     - 9
     - 11: 8 of ``net3188`` with itself on M2 (the notch between two via
       enclosures, at two places), 3 corner spacing
     - 2 keep-outs; ``table_wdata[42]`` added
   * - 3
     - 4 (``_00840_``, ``net3188``, ``net3330``, ``table_wdata[42]``)
     - 12: the same 8 of ``net3188``, 4 corner spacing
     - 10 keep-outs (8 over the notch, under the new rule); ``net3121``
       added
   * - 4
     - 5 (``_29312_``, ``net3121``, ``net3188``, ``net3330``,
       ``table_wdata[33]``)
     - 0
     - none

The router itself ended each round with no violation. Over the four rounds 30
nets were routed: the change's 24 and 6 held neighbours, none of them a clock
net by name; the leaf clock net that gains the new sink is one of the 24 and was
routed in rounds 1 and 2. The rounds took 25 minutes with 19 keep-outs at the
end. The check's area also holds 145 violations that involve no routed net;
the same check on the 1.0 database over about the same area finds 149, so they
are 1.0's own, and 1.0's sign-off passed its routing and DRC checks.

Most of the rounds' work is ``net3330``, the 1.0 net of many loads that gains
one pin of the copied next-state cell: the ECO routes all of it again, and its
new route meets held nets in new places. Routing only the new branch from that
pin to the net's kept wire would leave the rest of it as it was; that is not
done.

``signoff run signoff/cerredo_dprx-trigger.toml --only
frozen,routing,placement,goals`` on the final database of this ECO passed
placement (4 of 4 items), frozen (7 of 7; the clock tree with its one
excepted sink) and routing (6 of 6), with the figures cells_added 10,
cells_removed 0, cells_resized 0, cells_moved 0 and nets_rerouted 29; the
rounds routed 30 nets, and the difference of one was not looked into. Its goals passed, 6 of 7, the seventh
being the bench throughput goal of the locked limits, which that selection
does not measure. ``signoff run signoff/cerredo_dprx-trigger.toml --only
drc`` on the same database then passed its rule items on the 48 windows that
the deck drew (18 minutes, four jobs); it failed only on the pending row for
M2.S.6, under which nothing failed, and that row was removed. Timing and the
rest of the sign-off were not run on this database.

ECO of release 1.1, run 19
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` of run 19 (:doc:`runs`), a clean checkout of commit a259860,
ran the ECO stage on its own 1.0 database, under the committed rules
throughout. The edit added the same 10 cells, touched the same 24 nets, and
the same 19 fillers and decaps gave way. Run 18, of the same commit, ran the
same rounds.

.. list-table::
   :header-rows: 1

   * - Round
     - Nets routed
     - Violations of routed nets (check)
     - Keep-outs after the round
     - Held nets routed next
   * - 1
     - 24, the change's nets
     - 11 corner spacing with held nets
     - 7
     - ``_28494_``, ``_28918_``, ``_29312_``, ``table_wdata[33]``
   * - 2
     - 9
     - 11: 8 of ``net3188`` with itself on M2 (a keep-out each, under the
       rule of commit e8c1a29), 3 corner spacing
     - 17
     - ``table_wdata[42]``
   * - 3
     - 4
     - 4, corner spacing of ``net3330`` with ``_29312_``, ``net3121``,
       ``table_wdata[33]`` and ``_06120_``
     - 19
     - ``net3121``
   * - 4
     - 4
     - 0
     - 19
     - none

The router itself ended each round with no violation. The 30 nets routed are
those of run 17: the change's 24 (among them the clock leaf net
``clknet_leaf_149_clk_link_regs``, which gains the new sink) and the held
neighbours ``_28494_``, ``_28918_``, ``_29312_``, ``table_wdata[33]``,
``table_wdata[42]`` and ``net3121``. The check's area held 156, 156, 149 and
145 violations in the four rounds, all but those listed with no routed net.
The rounds took 9 minutes, about 2 minutes each with nothing else running,
and the final report and GDS 4 more.

Its sign-off run (:doc:`signoff`) passed frozen with cells_added 10,
cells_removed, cells_resized and cells_moved 0 and nets_rerouted 29, and
goals, routing, drc, lvs and every other check: SIGNOFF PASS, 29 checks.
``scripts/port_arrivals.py`` compared the clock arrival of every port register
(87 in all) in the timing checks of the two databases, at SS and FF in uhbr
and hbr, and wrote ``runs/eco_trigger_port_arrivals.csv``: 5, 3, 3 and 1
registers moved in uhbr SS, uhbr FF, hbr SS and hbr FF, by +0.1 ps at most,
``err_trigger``'s register among them, and the port window stayed at 24.6 ps
(SS) and 23.3 ps (FF).
