CERREDO-DPRX integration
========================

CERREDO-DPRX is hardened as one flat block, ``cerredo_dprx``, on ASAP7. The
analyzer carries two instances, one for each input, each with its PHY to the
west. The block is a rectangle 137.70 um wide and 165.24 um tall. Its core of
133.38 x 160.92 um lies 2.16 um inside the outline on every side. The signal
pins are on the west, north and east edges, and the supplies are straps on M8
and M9. Every view is written from one database, so the abstract, the
netlists, the parasitics and the timing models describe the same layout.

Figures come from run 24 unless another run is named. Run 24 is the database
``base_eco`` that ``make signoff`` built on a clean checkout of 69cb21c and
completed at commit 5c7ce23 in the same checkout (flow stages kept by their
content stamps), and it passed the sign-off run (SIGNOFF PASS, 28 checks).

Placement
---------

Both instances are placed in R0. The west edge then faces the PHY, and the
keep-out in the southwest corner lies beside the PHY's LC-PLL. The PHY data
and both word clocks enter on the west edge above the keep-out, APB and test
on the north edge, and trigger and status leave on the east edge toward the
capture controller. The origin of each instance is chosen so that the block's
M9 straps continue the top's own (see Power).

Pins
----

Signal pins are 0.216 by 0.024 um on M4 (west and east) and 0.024 by 0.216 um
on M5 (north), spread evenly along their stretch of each edge. The south edge
has none.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins, in order
     - Stretch
   * - west
     - M4
     - phy_rx_data[0] to [39], clk_uhbr, link_rst_n, clk_hbr, phy_rx_data[40]
       to [79], from south to north (83 pins)
     - above the keep-out, from 35.64 um to the top of the core
   * - north
     - M5
     - scan_clk, test_mode, scan_en, scan_in[0] to [7], scan_out[0] to [7],
       pclk, presetn, apb_psel, apb_penable, apb_pwrite, apb_paddr[0] to [15],
       then apb_pwdata[n] beside apb_prdata[n] for n = 0 to 31, apb_pready,
       apb_pslverr, from west to east (106 pins)
     - the width of the core
   * - east
     - M4
     - err_trigger, status_lock, status_aligned[0] to [3], status_uhbr, from
       south to north (7 pins)
     - above the map macro columns, from 136.56 um to the top of the core

Keep-out
--------

The southwest corner of the block is a square of 33.48 um from the core
corner, kept for the PHY's LC-PLL. It has no rows, no cells and no M1 to M5
metal, and its M1 to M5 obstruction reaches out to the die corner, 35.64 um on
each side. The block's own metal inside it is on M6 to M9 only. Its signals
may cross on M6 and M7, and its supply straps cross on M8 and M9 with the V8
cuts where they meet. On run 24 the keep-out holds no signal wire, six M8
straps and thirteen M9 straps, the easternmost of which lies only partly
inside.

The top keeps its own cells and M1 to M5 wiring out of the PLL's area, both
inside the block's keep-out and beyond the block's edges. Over the keep-out,
as over the rest of the block, the top may route on M8 and M9 only.

Abstract
--------

The abstract ``cerredo_dprx.lef`` holds the outline, the pins and these
obstructions:

.. list-table::
   :header-rows: 1

   * - Layers
     - Obstruction
     - Reason
   * - M1 to M7
     - the whole outline
     - The block routes its signals on these layers, and its parasitics and
       timing models hold no metal of the top above its nets.
   * - M1 to M5
     - the keep-out square, once more as a rectangle of its own
     - It shows where the block has no M1 to M5 metal and the top keeps its
       own out.
   * - M8
     - every M8 pad of the supply via stacks, each about 0.19 x 0.04 um
       (11,230 rectangles on run 24)
     - These are the block's only M8 shapes outside the straps. The top may
       route M8 between them.
   * - M9
     - none on run 24
     - Every M9 shape of the block lies within a strap.
   * - LVTN, LVTP, SLVTN, SLVTP
     - the whole outline
     - The block's cells carry these threshold-voltage implant layers.

The VDD and VSS pins are the M8 and M9 straps themselves, and no obstruction
covers them. Each signal pin lies inside the obstruction of its own layer, so
the top reaches it on that layer from outside the edge.

Power
-----

The block has one supply pair, VDD and VSS. Its cells take them from M1 and M2
rails, which reach M9 through single-cut via stacks, and the SRAMs are joined
from their M4 pins to M9 by single-cut stacks as well.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch
     - Offset
     - Extent
   * - M8
     - horizontal
     - 0.128 um
     - 10.8 um
     - 2.835 um
     - in pieces between the macros
   * - M9
     - vertical
     - 1.0 um
     - 5.4 um
     - 1.35 um
     - the height of the core

The pitch is that of one net, and each VDD strap lies half a pitch beyond its
VSS strap. The offset runs from the lower left corner of the core to the
centre line of the first strap, which is VSS. From the block's origin, the
first VSS strap is therefore centred at x = 3.51 um on M9 and y = 4.995 um on
M8, and the first VDD strap at x = 6.21 um and y = 10.395 um. The M8 straps
are cut where the macros stand, while every M9 strap runs the height of the
core, so the top joins the block on M9 with straps of its own in line with the
block's. ASAP7 has no routing layer above M9.

The specification limits the static drop to 3% of the supply per rail for the
top and the block together, because their drops add. Sign-off measures the
block's own drop on the workload's power with each net fed at its M9 straps.
The top must hold its own drop, up to those straps, to the remainder.

.. list-table::
   :header-rows: 1

   * - Rail
     - Block (run 24)
     - Left to the top
   * - VDD
     - 2.04% (14.2 mV)
     - 0.96%
   * - VSS
     - 1.80% (12.6 mV)
     - 1.20%

Clocks and resets
-----------------

Word clocks
   clk_uhbr and clk_hbr must rest low when they are stopped. The two rate mux
   legs are clock gates whose outputs meet in an OR gate, and a gate's enable
   latch follows only while its clock is low. A word clock that stops high
   while its leg is open therefore holds that leg's output high, so the leg
   cannot close and the other leg's clock never passes the OR gate.

APB clock
   pclk is the 100 MHz APB clock, asynchronous to both word clocks. Every
   register access and every rate switch needs it running.

Resets
   Both resets assert asynchronously and are released through synchronizers.
   A normal start runs in this order:

   1. Hold presetn and link_rst_n low while the supplies and clocks start.
   2. Release presetn with pclk running. RATE then selects UHBR.
   3. Release link_rst_n with the word clock that RATE selects running. The
      selected leg opens after two edges of that clock, the link reset ends
      two clk_link edges later, and the datapath reset four clk_link edges
      after that.

   The link datapath stays in reset while presetn is asserted. While
   link_rst_n is low clk_link is stopped, so err_trigger and the status
   outputs keep their last values until the first clk_link edge after the leg
   opens again. PHY data is ignored until the link reset has ended and the lanes
   have aligned.

   To keep the maps and the pattern table whole across a link reset, assert
   link_rst_n with MAP_EN clear and no table write in progress, or after
   clk_link has stopped.

Rate switch
-----------

Software sets the link rate through RATE (0x004). SELECT_UHBR (bit 0) is 1
after an APB reset, so the block starts at UHBR. Both word clocks must run
during a switch, because each leg of the rate mux closes and opens on its own
clock.

1. Write RATE with the new SELECT_UHBR. The write completes at once. A write
   that keeps the select has no effect, and a write while SWITCHING (bit 8) is
   set completes with apb_pslverr and no effect.
2. The block holds the link datapath in reset, waits up to 16 pclk cycles for
   the link domain to acknowledge, and changes the select. The old leg closes
   on its own clock, and the new leg opens on its own clock once it sees the
   old one closed.
3. Poll RATE until SWITCHING reads 0. UHBR_ON (bit 9) and HBR_ON (bit 10) then
   show the new leg alone. The link domain keeps the datapath in reset for
   four more edges of the new clock.
4. Poll LINK_STATUS (0x008) until LOCK (bit 0) is set. The block aligns,
   deskews and locks again at the new rate as after a link reset. This takes
   a few frames, because each lane must find its alignment sequence twice,
   one frame apart, and the regenerator locks at the start of the frame after
   the first deskewed one.

Counters, maps, configuration and the pattern table keep their contents. An
access to a link-domain register during the switch waits until the new leg
runs, and it completes with apb_pslverr after 257 wait states if no answer comes.

If the old word clock has stopped, its leg cannot close and SWITCHING stays
set. Asserting link_rst_n closes both legs without a clock. After its release
the leg that RATE selects opens once its clock runs, and the link
configuration starts again from its reset values.

Port budgets
------------

The block's constraints give these budgets, which the top must meet at the
block's pins.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Max
     - Min
     - Reference
   * - phy_rx_data
     - uhbr
     - 400 ps
     - 60 ps
     - rising edge of clk_uhbr at its pin
   * - phy_rx_data
     - hbr
     - 494 ps
     - 60 ps
     - rising edge of clk_hbr at its pin
   * - err_trigger, status
     - uhbr, hbr
     - 550 ps output delay
     - 0 ps
     - clk_link at its mean register arrival
   * - APB inputs and outputs
     - uhbr, hbr
     - 4.5 ns
     - 0 ps
     - pclk at its mean register arrival
   * - scan_en, scan_in, scan_out
     - uhbr
     - 300 ps
     - 0 ps
     - clk_link at its mean register arrival
   * - scan_en, scan_in, scan_out
     - hbr
     - 370.35 ps
     - 0 ps
     - clk_link at its mean register arrival
   * - link_rst_n, presetn
     - uhbr, hbr
     - 1.0 ns to the reset synchronizers
     - no hold
     - 
   * - every input and output
     - shift
     - 3.0 ns
     - 0 ps
     - scan_clk at its mean register arrival

The scan port budgets are 30% of the link period. In uhbr and hbr, scan_en is
held at 0 by case analysis, so no path from it is timed inside the block and
its budget stands for the port alone.

The PHY data budget is measured at the pin against the word clock at its pin,
so any skew between the PHY's data and clock wires at the top comes out of
this window. The other budgets count from the clock as it reaches the block's
registers. Seen from the clock pin, an output is therefore valid up to the
insertion delay later, and the models' arcs include it. Every input is
constrained with a BUFx2_ASAP7_75t_L driver and every output with a 10 fF
load.

The specification's clock tree budget keeps the registers on port paths (the
PHY input registers and the trigger and status registers) within 25 ps of
their mean clock arrival at SS and FF. On run 24 the port-register window is
11.7 ps at SS and 12.5 ps at FF in both uhbr and hbr, and the budget is met at
both corners.

Test mode and scan
------------------

test_mode selects scan_clk at all four test muxes (the link, APB and both rate
mux control trees) and makes every reset synchronizer follow its reset port.
It is static, held low in functional use and high for a whole scan test.
scan_clk is used only with test_mode high, at up to 100 MHz. scan_en selects
shift (1) or capture (0) at every scan flop, and the top holds it low in
functional use. All test ports are on the north edge at its west end.

The scan flops form eight chains, from scan_in[n] to scan_out[n]. Each scan
flop passes its inverted output (QN) to the next scan input, so scan_out[n]
gives the value that entered scan_in[n] as many shift cycles earlier as the
chain is long, inverted when that length is odd. Chain 0 takes the smaller
trees first, with a lockup latch (DLLx1_ASAP7_75t_L, open while the launching
clock is low) wherever it passes from one tree to the next. Each scan_out port
is driven by a BUFx2_ASAP7_75t_L output buffer beside its pin.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops (run 24)
     - Clock trees, in shift order (flops)
     - Lockup latches
     - scan_out
   * - 0
     - 1,126
     - HBR rate mux control (4), UHBR rate mux control (4), APB (119), link
       (999)
     - 3
     - not inverted
   * - 1
     - 1,126
     - link
     - 0
     - not inverted
   * - 2
     - 1,126
     - link
     - 0
     - not inverted
   * - 3
     - 1,126
     - link
     - 0
     - not inverted
   * - 4
     - 1,126
     - link
     - 0
     - not inverted
   * - 5
     - 1,126
     - link
     - 0
     - not inverted
   * - 6
     - 1,126
     - link
     - 0
     - not inverted
   * - 7
     - 1,126
     - link
     - 0
     - not inverted

The chains hold 9,008 flops in all (run 24). Twelve registers stay off them,
because they have an asynchronous reset and ASAP7 has no scan flop with one:
both stages of the APB, link and leg reset synchronizers, the two leg
enable flops of the rate mux, and both stages of the hold acknowledge
synchronizer.

Views
-----

``make views`` writes the views into ``build/views/`` from the database that is
signed off, ``6_final.odb`` of the run after its ECO rounds (``base_eco``, or
``FLOW_RUN`` with ``_eco`` appended), and copies its ``6_final.gds``.
``VIEWS_ODB`` and ``VIEWS_GDS`` name another database and GDS, and
``VIEWS_DIR`` another folder. Every call writes all views again, and the
target fails when a view is missing or empty or does not read back.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Mode
     - Corner
   * - ``cerredo_dprx.gds``
     - layout, the flow's own GDS
     - all
     - 
   * - ``cerredo_dprx.lef``
     - abstract: outline, pins, keep-out and obstructions
     - all
     - 
   * - ``cerredo_dprx.v``
     - gate-level netlist without supply pins
     - all
     - 
   * - ``cerredo_dprx_pg.v``
     - the same netlist with VDD and VSS on every cell
     - all
     - 
   * - ``cerredo_dprx_ss.spef``, ``cerredo_dprx_ff.spef``
     - parasitics extracted with the kit's RC rules
     - all
     - SS, FF
   * - ``cerredo_dprx_uhbr.sdc``, ``_hbr.sdc``, ``_shift.sdc``
     - the block's constraints as committed
     - uhbr, hbr, shift
     - 
   * - ``cerredo_dprx_MODE_no_driving_cell.sdc``
     - the same constraints without set_driving_cell, from which the models
       are written
     - uhbr, hbr, shift
     - 
   * - ``cerredo_dprx_MODE_CORNER.lib``
     - timing model, library ``cerredo_dprx_MODE_CORNER``, cell
       ``cerredo_dprx``
     - uhbr, hbr, shift
     - SS, FF

SS is the kit's SS library at 0.63 V and 100 C, FF its FF library at 0.77 V
and 25 C. The kit has one RC model, so both SPEF files hold the same
extraction.

The abstract is read in OpenROAD and linked against the netlist with
supplies. The check fails unless every signal pin is a port of the netlist and
lies on its edge and layer as in the pin table, every west pin lies above the
keep-out, M1 to M7 are obstructed over the whole outline, M1 to M5 carry the
keep-out square, and VDD and VSS are pins on exactly M8 and M9 that no
obstruction covers. The netlist is read in Yosys, and each model in OpenSTA,
where its clock-to-trigger arc must be faster at FF than at SS.

.. list-table::
   :header-rows: 1

   * - Clock to err_trigger, rising
     - SS (run 24)
     - FF (run 24)
   * - uhbr, from clk_uhbr
     - 430.6 ps
     - 269.9 ps
   * - hbr, from clk_hbr
     - 435.1 ps
     - 272.1 ps
   * - shift, from scan_clk
     - 420.4 ps
     - 268.7 ps

Each model is written in an OpenROAD session of its own, with only its
corner's libraries loaded, from its mode's constraints without
set_driving_cell and its corner's SPEF. A model written with several corners
loaded would carry the slow clock-to-output at the fast corner, and one
written with the block's input drivers would count them into every arc, clock
ports included. The top applies its own drivers, loads and derates to the
model as to any cell. The model holds neither the block's port budgets nor
its derates, and it gives the insertion delay of each port clock as clock
tree path arcs.

Inside the block every register is clocked from a test mux output, where the
constraints define generated clocks (clk_link, clk_apb and the two rate mux
control clocks). The models refer to the port clock that feeds each mode
instead, because a timing model can name only its own ports.

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - Link registers
     - APB registers
   * - uhbr
     - 0
     - clk_uhbr, 1.000 ns
     - pclk, 10 ns
   * - hbr
     - 0
     - clk_hbr, 1.2345 ns
     - pclk, 10 ns
   * - shift
     - 1
     - scan_clk, 10 ns
     - scan_clk, 10 ns

In uhbr the rate mux control registers of the HBR leg stay on clk_hbr, and in
hbr those of the UHBR leg stay on clk_uhbr, so each functional model also has
a few arcs to the other word clock.

Each model is also timed against the database that it was written from, in
one OpenSTA session for each mode and corner. A small top holds one instance
of the model, with the clocks and output loads of the mode's constraints on
its ports. The netlist is timed with the corner's SPEF and the constraints
without set_driving_cell, and its test mux clocks are replaced by port clocks
as for the model. Both are timed as write_timing_model times the block, so
port delays, derates and clock uncertainty are left out, while the output load
of the constraints stays on every output. The clock-to-output figure is the
latest arrival at the output after the clock edge at its port, and the setup
and hold figures are the constraints at the input against the rising edge of
its clock. The difference is the model's figure less the database's. The
check fails when a path is missing in either view, or when a difference
exceeds 5 ps.

.. list-table::
   :header-rows: 1

   * - Port figure in ps (run 24)
     - SS database
     - SS model
     - SS difference
     - FF database
     - FF model
     - FF difference
   * - uhbr, err_trigger from clk_uhbr
     - 460.6
     - 456.2
     - -4.4
     - 285.6
     - 281.6
     - -4.0
   * - uhbr, status_lock from clk_uhbr
     - 487.0
     - 486.5
     - -0.5
     - 294.7
     - 294.3
     - -0.4
   * - uhbr, apb_psel setup at pclk
     - 214.1
     - 214.1
     - 0.0
     - 81.5
     - 81.5
     - 0.0
   * - uhbr, apb_psel hold at pclk
     - 111.6
     - 111.6
     - 0.0
     - 98.4
     - 98.4
     - 0.0
   * - uhbr, phy_rx_data[0] setup at clk_uhbr
     - 294.0
     - 294.0
     - 0.0
     - 101.2
     - 101.2
     - 0.0
   * - uhbr, phy_rx_data[0] hold at clk_uhbr
     - -128.3
     - -128.3
     - 0.0
     - -38.6
     - -38.6
     - 0.0
   * - hbr, err_trigger from clk_hbr
     - 465.2
     - 460.8
     - -4.4
     - 287.7
     - 283.8
     - -4.0
   * - hbr, status_lock from clk_hbr
     - 491.5
     - 491.1
     - -0.5
     - 296.9
     - 296.4
     - -0.4
   * - hbr, apb_psel setup at pclk
     - 214.1
     - 214.1
     - 0.0
     - 81.5
     - 81.5
     - 0.0
   * - hbr, apb_psel hold at pclk
     - 111.6
     - 111.6
     - 0.0
     - 98.4
     - 98.4
     - 0.0
   * - hbr, phy_rx_data[0] setup at clk_hbr
     - 289.9
     - 289.9
     - 0.0
     - 99.4
     - 99.4
     - 0.0
   * - hbr, phy_rx_data[0] hold at clk_hbr
     - -123.8
     - -123.8
     - 0.0
     - -36.5
     - -36.5
     - 0.0
   * - shift, err_trigger from scan_clk
     - 450.5
     - 446.1
     - -4.4
     - 284.4
     - 280.4
     - -4.0
   * - shift, status_lock from scan_clk
     - 476.9
     - 476.4
     - -0.5
     - 293.5
     - 293.1
     - -0.4
   * - shift, apb_psel setup at scan_clk
     - 198.5
     - 198.5
     - 0.0
     - 67.6
     - 67.6
     - 0.0
   * - shift, apb_psel hold at scan_clk
     - 127.9
     - 127.9
     - 0.0
     - 112.8
     - 112.8
     - 0.0
   * - shift, phy_rx_data[0] setup at scan_clk
     - 303.2
     - 303.2
     - 0.0
     - 102.0
     - 102.0
     - 0.0
   * - shift, phy_rx_data[0] hold at scan_clk
     - -138.4
     - -138.4
     - 0.0
     - -39.8
     - -39.8
     - 0.0

Setup and hold agree to 0.1 ps. The model gives clock-to-output up to 4.4 ps
early, because it puts the external load on its output driver and leaves out
the wire between that driver and the pin. On run 13, with no external load,
the two agreed to 0.1 ps at uhbr and SS.

The top must time the model with propagated clocks. With ideal clocks OpenSTA
adds the model's clock tree path arcs to each setup and hold check, whose
value already contains the insertion delay.

The netlists leave out fill, tap and decap cells. Where the database gives a net
the name of an instance, which Verilog does not allow, the net is written with
the suffix ``_net``, in the netlists and in the SPEF alike, so the two agree
with each other but not with the database on these names. Run 24 has no such
net, because the scan stitch names the output net of each lockup latch apart
from the latch (``scan_lockup_q_0_0`` beside ``scan_lockup_0_0``).

The constraint files take ``at_mean_arrival`` from the sign-off command's
``/opt/signoff/sdc.tcl``, and they find the test muxes and clock gates by query on
the block's own cell names. They are read with the block as the current
design.

Trial views
-----------

``VIEWS_PARASITICS=placement`` writes the SPEF from placement estimates, so
that the views can be tried on a placed or clock tree database before routing.
Views written so are estimates and are not handed off. Every figure that runs
through the SRAMs rests on their typical-only models and is an estimate too.
