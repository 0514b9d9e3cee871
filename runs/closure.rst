Closure
=======

The sign-off run of ``base_eco`` (run 11 after its ECO rounds) failed four
checks: drc, slack, electrical and sdc. Each class below has its cause, its
fix and the figures before and after. The figures after come from run 12 unless
another run is named. Run 12 is ``make signoff`` on a clean checkout of commit
891b27e (flow runs ``base`` and ``base_eco`` of that checkout). It routed the
layout and ran the ECO rounds, then stopped at the first closing round (see
the shift capture hold below). The checkout was then brought to commit
0f704c1, ``make eco-rounds ECO_FROM=4`` ran the ECO again from the database
after its fourth round, and sign-off, the views and the own checks were run
one at a time on the result. Sign-off of that database (``base_eco``) failed
on PHY hold, slew, routing, DRC and LVS (see the sections below), so one more
round repaired uhbr hold on it and the flow's own route steps routed the
result again from a fresh global route, as run ``base_eco2``. Run 13 then
ran ``make signoff`` once, as one command, on a clean checkout of commit
2575e23 with an empty build folder, and gave SIGNOFF PASS with every own check
passing (see the last section).

DRC in the power grid
---------------------

Sign-off's deck found two rules broken in the grid of ``base_eco``::

   fail rule/M8.S.1: 612 of 'Min. spacing between two M8' edges, when both
        edges are >= 80 nm : 40nm' at (92.61, 69.88) in cerredo_dprx
   fail rule/V6.S.1-2-3: 39 of 'Min. spacing between V6 : 45nm'

The shapes at the first M8 marker, read from the database, were a VSS strap
of 0.16 um from y = 69.715 to 69.875 um and the M8 pad of a VDD rail's stack
to M9 from 69.91 to 69.95 um, 35 nm apart. The straps are centred between two
rails 0.27 um apart, so a 0.16 um strap leaves 55 nm to each rail's centre
line, and the 40 nm pad of a stack takes 20 of that. At x = 84.51 um the SRAM
grid's stack from M4 to M9 had a V6 of two cuts at pdngen's pitch of 66 nm,
which leaves 34 nm between the cuts.

The grid script now draws the M8 straps 0.128 um wide, 51 nm from the pads on
both sides, and gives the SRAM stacks single cuts, as the core stacks have.
Neither rule needs a waiver. The deck in sign-off runs on 48 of the die's 238
windows, drawn by its seed, so the figures below cover those windows. A probe of the floorplan database of the new grid
(every pair of M8 shapes that run side by side, and every pair of V6 and V7
cuts) found no pair under the deck's spacing, where the same probe found
such pairs on ``base_eco``. The deck itself was run by sign-off on run 12.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``base_eco``
     - Run 12
   * - M8.S.1
     - 612
     - 0
   * - V6.S.1-2-3
     - 39
     - 0
   * - static IR drop, VDD / VSS (limit 3% each)
     - 1.90% / 1.47%
     - 2.04% / 1.80%

The grid takes few signal tracks. ``scripts/grid_tracks.py`` on the
floorplan database of the new grid counts 9,616 single-cut stacks from the
rails and these tracks under grid metal anywhere along their length::

   M3: 19232 grid shapes on 51 of 3825 vertical tracks (1.3%)
   M4: 30462 grid shapes on 976 of 3443 horizontal tracks (28.3%)
   M5: 22460 grid shapes on 76 of 2869 vertical tracks (2.6%)
   M6: 33690 grid shapes on 1174 of 2582 horizontal tracks (45.5%)
   M7: 33690 grid shapes on 51 of 2152 vertical tracks (2.4%)

On the vertical layers a column of stacks under each M9 strap takes one
track. On M4 and M6 the stacks sit on the rails, so a horizontal track there
meets only the short pad of a stack (0.084 um on M4 and 0.054 um on M6, read
from the database) once every 5.4 um.

Setup in hbr (scan_en)
----------------------

The 76 hbr setup misses (-18.0 ps at SS) all ended on the SE pins of the apb
registers, from scan_en::

   fail setup/hbr/SS: -0.018 ns, scan_en to u_apb.req_wdata[7]$_DFFE_PP_/SE

The functional constraints held test_mode low but left scan_en free with an
input delay of 30% of the link period, so scan_en was timed at the word
clock's rate into about 9,000 SE pins and, into the apb registers, under the
1 ns crossing bound. In use the test controller holds scan_en low, so uhbr
and hbr now hold it at 0 by case analysis. It stays free in shift. The flow
repairs uhbr from ``constraints/flow.sdc``, which leaves scan_en free so that
the shift paths get hold repair, and cuts its setup, which belongs to shift.

The timing group of sign-off, run again on ``base_eco`` with the new
constraints, gave these worst paths (before, the hbr setup figure was -18.0
ps, scan_en to the apb SE pins)::

   setup/uhbr/SS  +0.016956 ns  u_apb.req_addr[7]$_DFFE_PP_/QN to u_link_regs.table_wdata[123]$_SDFFE_PN0P_/D
   setup/hbr/SS   +0.016956 ns  u_apb.req_addr[7]$_DFFE_PP_/QN to u_link_regs.table_wdata[123]$_SDFFE_PN0P_/D
   setup/shift/SS +0.53068 ns   u_clocks.u_rate_mux.uhbr_on$_DFFE_PN0P_/QN to u_clocks.u_rate_mux.u_uhbr_gate.u_cell/ENA
   hold/uhbr/FF   +0.011212 ns  gen_map[4].u_map_engine.write_data[56]$_DFF_P_/QN to gen_map[5].u_map_engine.write_data[57]$_DFF_P_/SI

The worst setup path in both functional modes is now the apb to link crossing
under its 1 ns bound, the same in either mode. On run 12:

Sign-off of ``base_eco3`` (run 12 after its last ECO steps) at SS: setup
+105.5 ps in uhbr (u_comparator.map_stream), +195.6 ps in hbr (apb to link,
under the crossing bound) and +337.9 ps in shift; hold +13.2 ps at FF, the
same in every mode.

Capture hold in shift (apb to link)
-----------------------------------

In test mode the apb and link trees both carry scan_clk. On run 12's routed
database the apb tree, three levels of BUFx16f after its test mux, reached its
registers about 96 ps after the clock port at FF, and the link tree, behind
its trunk, about 230 ps, so every apb to link capture path missed hold in
shift (305 endpoints, -179.7 ps at the worst)::

   u_apb.hold_request$_SDFF_PN1_/CLK    98.4   (clk_apb)
   u_link_reset.u_hold_sync.first_stage$_DFF_PN0_/CLK   230.8   (clk_link)
   -111.5   slack (VIOLATED)   (FF, before any shift repair)

The shift hold round of the first attempt repaired all of them with 300 hold
buffers, which its session judged against the scan clock's period only. The
same paths cross from apb to link under a 1 ns bound in both functional modes,
and after routing 193 of them missed it by up to 433.6 ps in uhbr. The
closing round's setup repair then stopped with a segmentation fault in
OpenROAD's buffer removal (``rsz::UnbufferMove``), which ended that
``make signoff``.

The skew is the cause, so the trees are balanced instead. A balance round
inserts BUFx16f stages after the apb test mux until the apb tree's mean
arrival at FF is within half a stage of the link tree's (nine stages, 89.4 ps
of mean gap down to -3.5 ps). The apb side reaches the link side only under
bounds that ignore clock latency, and its port budgets count from its mean
arrival, so the functional modes lose nothing. The shift hold round that
follows is held to the functional 1 ns bound as well, and repaired the 207
endpoints left (-76.2 ps at the worst) with 234 buffers. Setup repair no
longer removes buffers, which would undo another mode's hold repair.

In the closing rounds after the route, hold in shift was +5.81 ps and in uhbr
and hbr +13.25 ps, and setup +111.94 ps in uhbr and +196.58 ps in hbr, so
none of them repaired anything. Sign-off of ``base_eco3`` found no hold miss in shift (+13.2 ps at FF, +32.2 ps at SS).

Output buffers on scan_out
--------------------------

Sign-off found four scan outputs driven straight by the last flop of their
chain::

   fail port_buffers: scan_out[0], scan_out[1], scan_out[2] and scan_out[4]

The flow buffers its ports before scan stitching, when the scan outputs were
tied low, and the stitch removed those buffers with the ties. The stitch now
puts a BUFx2 beside each scan_out port, so placement, the clock tree, the ECO
and the views all see it. On run 12 the electrical check found every port buffered. One net, driven by an AO21x1 (LVT), reached
0.3282 ns of slew at SS against 0.32 on ``base_eco2``; ``eco_vt.tcl`` swapped
the driver to its SLVT twin, which keeps its footprint and wires, and the
electrical check of ``base_eco3`` passed (19 of 19 items).

The ECO port round had also taken only BUF cells as port buffers, so it put a
buffer at 134 inputs whose only load was a hold delay cell. It now takes a
hold delay cell too.

PHY data launch edge
--------------------

Without a reference pin, sign-off read the PHY data delays 67 ps short of the
pin edge (run 10); with the clock port as reference pin it passes. The
question was whether OpenSTA then counts the port's driving cell on the
capture side only. ``make phy-launch`` reports one phy_rx_data path in each
functional mode at SS and FF with both clocks expanded. On ``base_eco``, uhbr
at SS::

   0.0    0.0   clock clk_uhbr (rise edge)
   0.0    0.0 ^ clk_uhbr (in)
 400.0  400.0 v input external delay
   2.1  402.1 v phy_rx_data[0] (in)
   ...
1000.0 1000.0   clock clk_link (rise edge)
   2.1 1002.1 ^ clk_uhbr (in)
  21.9 1024.0 ^ port_buffer_clk_uhbr8728/Y (BUFx4_ASAP7_75t_SL)
   ...
                 230.4   slack (MET)

Both paths start at the clock port at the ideal edge. The capture clock
counts the driving cell's delay at the port (2.1 ps at SS, 1.1 to 1.3 ps at
FF), and the launch does not, so setup on the PHY inputs is at most 2.1 ps
optimistic and hold as much pessimistic. The 67 ps is in neither path, so the
constraint stands and no 'tool:' row is needed. The four reports give these
slacks on ``base_eco``:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Capture clock at the port (ps)
   * - uhbr, SS
     - 230.4
     - 2.1
   * - uhbr, FF
     - 444.0
     - 1.2
   * - hbr, SS
     - 365.7
     - 2.0
   * - hbr, FF
     - 578.1
     - 1.1

The ECO sessions load both corners, and there OpenSTA left every PHY input
untimed while its delay had the clock port as reference pin (``No paths
found`` from phy_rx_data[7], where a one-corner session reports the path). So
neither the clock-tree step nor any ECO round repaired PHY hold, and sign-off
of run 12's ``base_eco`` found it::

   fail hold/uhbr/SS: -0.14744 ns, phy_rx_data[7] to gen_lane[0].u_frontend.input_word[7]$_DFF_P_/D;
        80 of 18718 endpoints miss

In sessions with both corners the constraints now take the PHY delays from the
ideal edge, which a one-corner session times identically. A uhbr hold round
on ``base_eco`` then saw -147.44 ps and inserted 447 hold buffers, and the
flow's own route steps routed the result as ``base_eco2``.

Router patches
--------------

Sign-off of run 12's ``base_eco`` also failed routing, DRC and LVS on shapes
that the router had drawn::

   fail rules/Min_Area/M2: 14293 ...
        note: no wire has a patch: extract_parasitics drops them, so write the
        database and the DEF before it
   fail rule/V1.M2.EN.2: 13740 of 'enclosure of V1 by M2 on one side : 5nm'
   fail gds/wires: 10 wires, vias or pins of the database are missing from the GDS

The closing rounds that found nothing to repair had written their database
after extracting it, which strips the router's patches. Such a round now
copies its input. The flow's own route of run 12 (``base``) passed the deck
(``signoff run --only drc -D run=base``: 3 of 3 items), so the grid's M8 and
V6 errors are gone with the new grid script.

Outline
-------

The die was 137.70 x 164.43 um, 1.194 times as tall as wide, and the floorplan
derived it afresh from each synthesized netlist. It is now fixed at 137.70 x
165.24 um (22,753.5 um2, under the outline goal of 22,760 um2), and
``make check-floorplan`` reports the utilization that it gives and fails an
outline off 1.2. On run 11's placed database::

   FAIL outline: die 137.700 x 164.430 um, 1.1941 times as tall as wide, 22,642.0 um2

and on the new floorplan::

   PASS outline: die 137.700 x 165.240 um, 1.2000 times as tall as wide, 22,753.5 um2
   PASS outline utilization: the fixed outline holds the recorded 10,927.6 um2 of cells and macros at 53.7% of the core outside the keep-out

ECO on the routed database
--------------------------

The ECO rounds of ``base_eco`` placed their changes only, and the whole block
was then routed again from a fresh global route, which gave back the +57 ps
that the hbr setup round had read. Detailed routing of a routed database after
a round had diverged (583,448 to 1,283,832 violations in one pass).

The cause was the wires left in place. A round on ``base_eco`` (uhbr hold,
62 buffers) with incremental global routing of the touched nets and every
other net's wires kept stood at 591,387 violations a third of the way through
the router's first pass, because that pass routes every net of its guides
again over the old wires. With every signal wire taken off and every guide
kept, the same round routed clean::

   [INFO DRT-0199]   Number of violations = 14716.
   [INFO DRT-0199]   Number of violations = 1110.
   [INFO DRT-0199]   Number of violations = 493.
   [INFO DRT-0199]   Number of violations = 15.
   [INFO DRT-0199]   Number of violations = 0.

It took 62 minutes at four threads beside other runs. Extracted in the same
session after routing, the round read +20.20 ps setup and +12.88 ps hold
(+16.96 and +11.21 before it). Sign-off's timing
group on that database (``signoff run --only slack``) read the same figures,
+0.020202 ns setup and +0.012878 ns hold. The router reported no violation;
sign-off's deck was not run on it, since the trial wrote no GDS.

The ECO stage now works so. The first rounds place their changes and give the
touched nets new global routes incrementally, the block is routed in detail
on those guides, and closing rounds time the routed database in each mode and
repair only a real miss, so the database that was timed last is the one signed
off. Each detailed route here is a route of the whole block: every wire is
taken off and every net is routed again on its guides, the touched nets' new
ones and the others' kept ones (run 13: all 512,898 guides read, 14,646
violations after the first pass against 14,613 in the first route). A closing
round that repairs routes the whole block again in the same way (run 13's
first closing round, 3 buffers on 2 nets for slew: 512,920 guides read and
14,672 violations after the first pass). Only release 1.1's functional ECO routes a subset
(``runs/eco_trigger.rst``). On run 12:

.. list-table::
   :header-rows: 1

   * - Round
     - Worst slack read before it (ps)
     - Change
   * - uhbr ports
     - setup +110.69, hold +2.07
     - 7 input ports buffered
   * - hbr setup
     - setup +266.68, hold -27.18
     - none
   * - uhbr hold
     - setup +111.07, hold -27.18
     - 202 hold buffers
   * - hbr hold
     - setup +266.71, hold +14.24
     - 3 hold buffers
   * - shift balance
     - setup +572.19, hold -179.74
     - 9 apb tree buffers
   * - shift hold
     - hold -76.21
     - 234 hold buffers
   * - detailed route on the guides
     - 
     - 14,571 violations after the first pass, 0 after the fifth
   * - closing rounds, uhbr and hbr setup, hold in all three modes
     - setup +111.94 (uhbr), +196.58 (hbr); hold +13.25, +13.25, +5.81 (shift)
     - none needed

The rounds before the route read the extracted wires of the routed database,
with no wires yet on the nets that earlier rounds touched.

Clock tree
----------

The trial tree missed the plan's trial target of 320 ps (344.5 ps at SS), and
that stays in :doc:`clock_tree`. The specification's limit is 350 ps, and the
routed tree of run 12 (``make timing-checks`` on ``base_eco2`` with its
SPEF) has 319.1 ps (uhbr) and 323.1 ps (hbr) of insertion at SS, 219.6 and
221.5 ps at FF, 37.2 ps of skew at SS (35.0 ps at FF) and a port window of
22.9 ps, all within the specification, so the trial row has left the open
items. SLVT cells are 6.92% of the standard cells.

Run 13, one make signoff
------------------------

Run 13 is ``make signoff`` on a clean checkout of commit 2575e23, with the
build folder empty, at 12 flow threads. It started at 09:43 and wrote the
layout's GDS (flow run ``base``) at 10:33, the ECO rounds ended at 10:46, the
route on their guides at 11:10, the closing rounds at 11:45, the final GDS of
``base_eco`` at 11:47 and the views at 11:58. The sign-off run and the own
checks then ran side by side.

Its ECO followed the committed scripts. The clock tree step had already
repaired the PHY inputs' hold, so the uhbr hold round needed 185 buffers
(run 12: 202, and 447 more in the hand round on ``base_eco``). The route on
the guides went from 14,646 violations after the first pass to 0 after the
sixth. The first closing round found no timing miss, but 14 pins on two nets
over the 320 ps slew limit at SS (326.3 ps worst), the same kind of miss that
no round had seen on run 12::

   eco: 14 pins over their slew or capacitance limit in uhbr
   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0038] Inserted 3 buffers in 2 nets.
   eco: 5 nets touched by the repair, wires of 2 taken off

It repaired them with a 10% slew margin and routed the block again on its
guides (0 violations after the fifth pass). The four rounds after it found no
miss and copied their database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12 (``base_eco3``, finished by hand)
     - Run 13 (``base_eco``, one command)
   * - Sign-off verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - Setup at SS, uhbr / hbr / shift
     - +105.5 / +195.6 / +337.9 ps
     - +109.2 / +176.8 / +336.6 ps
   * - Hold, worst corner
     - +13.2 ps (FF)
     - +12.3 ps (FF)
   * - Static IR drop, VDD / VSS
     - 2.04% / 1.80%
     - 2.04% / 1.80%
   * - Electrical
     - 19 of 19, after an SLVT swap by hand
     - 19 of 19
   * - DRC (deck, 48 of 238 windows) and LVS
     - clean
     - clean
   * - Cell area, power
     - 7,972.8 um2, 93.65 mW
     - 7,966.5 um2, 93.65 mW
   * - Clock insertion at SS, uhbr / hbr
     - 319.1 / 323.1 ps
     - 321.9 / 326.3 ps
   * - Skew SS / FF, port window SS / FF
     - 37.2 / 35.0 ps, 22.9 / 21.3 ps
     - 39.3 / 37.7 ps, 24.6 / 23.3 ps
   * - SLVT share
     - 6.92%
     - 6.93%

The own checks of run 13 (``build/signoff-steps`` of that checkout) all
passed: four-state reset (12 runs), scan shift (8 chains of 1,121 or 1,122
flops, 8,971 in all, 3 lockup latches), rate switch with SDF at SS and FF,
insertion, skew and port window, SLVT share and the gating table. The port
window at SS, 24.6 ps against 25, has the least margin of the clock figures.

Findings of the review of the first full pass
---------------------------------------------

.. list-table::
   :header-rows: 1

   * - Finding
     - State
     - Where
   * - F1, the functional modes time scan_en
     - fixed, scan_en is held at 0 in uhbr and hbr
     - Setup in hbr (scan_en)
   * - F2, the outline
     - fixed, the die is 137.70 x 165.24 um and check-floorplan fails an
       outline off 1.2
     - Outline
   * - F3, the ECO does not end on the database it timed
     - fixed, closing rounds time the routed database and route their own
       repair; the divergence came from the old wires left in. Each of these
       routes is a whole new detailed route of the block on its guides
     - ECO on the routed database, run 13
   * - F4, the PHY data launch edge
     - wrong as a fault of the constraint, since the capture clock counts the
       port driver (2.1 ps at SS), not 67 ps; a separate fault (inputs with a
       reference pin left untimed with both corners loaded) was found and fixed
     - PHY data launch edge
   * - F5, stale statement in the clock checks
     - fixed, the clock checks now follow the specification's clock tree
       budget on the SLVT cap and the gating rule
     - the clock checks
   * - F6, a plan figure among the open items
     - fixed, the row is gone and the routed tree is within 350 ps
     - Clock tree
   * - F7, the layout picture
     - fixed, the band was an artefact of the drawing
     - the layout picture in the README
