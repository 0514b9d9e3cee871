CERREDO-DPRX integration
========================

CERREDO-DPRX is hardened as one flat block, ``cerredo_dprx``, on ASAP7. The
analyzer places one instance per input, each with the PHY to its west. The
block is a rectangle 137.70 um wide and 164.43 um tall in the current
layout, with its signal pins on the west, north and east edges and its
supplies on M8 and M9. Every view of it is written from one database, the
flow's final one, so the abstract, the netlists, the parasitics and the timing
models all describe the same layout.

Views
-----

``make views`` writes the views into ``build/views/`` from the database that is
signed off, ``6_final.odb`` of the run after its ECO rounds (``base_eco``, or
``FLOW_RUN`` with ``_eco`` appended), and copies its ``6_final.gds``. The views
of the first full pass came from ``base_eco``; their rising clock-to-err_trigger arcs
are 446.2 ps (uhbr) and 448.5 ps (hbr) at SS and 276.1 and 277.1 ps at FF. ``VIEWS_ODB`` and
``VIEWS_GDS`` name another database and GDS. Every call writes all views
again, and the target fails when a view is missing or empty or does not read
back. The abstract is read in OpenROAD and linked against the netlist with
supplies, the netlist is read in Yosys, and each model is read in OpenSTA,
where its clock-to-trigger arc must be faster at FF than at SS.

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
     - abstract: outline, pins and obstructions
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

The netlists leave out fill, tap and decap cells. Where the database gives a net
the name of an instance, as the scan stitch does for the output of each
lockup latch, Verilog does not allow it. Such a net is written with the
suffix ``_net``, in the netlists and in the SPEF alike, so the two agree with
each other but not with the database on these names.

The constraint files take ``at_mean_arrival`` from the sign-off command's
``/opt/signoff/sdc.tcl``, and they find the test muxes and clock gates by query on
the block's own cell names. They are read with the block as the current
design.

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
     - above the map macro columns, from about 140 um to the top of the core

The abstract obstructs M1 to M9 over the whole outline, the keep-out
included, so the top routes nothing over the block.

Power
-----

The block has one supply pair, VDD and VSS. Its cells take them from M1 and M2
rails, which reach M9 through single-cut via stacks. The straps are also the
supply pins of the abstract.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch
     - Offset
   * - M8
     - horizontal
     - 0.16 um
     - 10.8 um
     - 2.835 um
   * - M9
     - vertical
     - 1.0 um
     - 5.4 um
     - 1.35 um

The pitch is that of one net. The offset runs from the lower left corner of
the core, which lies 2.16 um inside the outline on every side, to the centre
line of the first strap, which is VSS. Each VDD strap lies half a pitch beyond
its VSS strap. ASAP7 has no layer above M9, so the top joins the
block on M9 with straps in line with the block's own. The static drop limit of
3% per rail covers the top and the block together, because their drops add.

Port budgets
------------

The block's constraints give these budgets. The top must meet them at the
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
     - uhbr, hbr
     - 30% of the link period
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

The PHY data budget is measured at the pin against the word clock at its pin,
so any skew between the PHY's data and clock wires at the top comes out of
this window.
The other budgets count from the clock as it reaches the block's registers.
Seen from the clock pin, an output is therefore valid up to the insertion
delay later, and the models' arcs include it. Every input is constrained with
a BUFx2_ASAP7_75t_L driver and every output with a 10 fF load.

What the top provides
---------------------

Word clocks
   clk_uhbr and clk_hbr must rest low when they are stopped. The two rate mux
   legs are clock gates whose outputs meet in an OR gate, and a gate's enable
   latch follows only while its clock is low. A word clock that stops high
   while its leg is open therefore holds that leg's output high, so the leg
   cannot close and the other leg's clock never passes the OR gate.

Keep-out
   The southwest corner of the block is a square of 33.48 um from the core
   corner, with no rows, no cells and no M1 to M5 metal, and the obstruction
   reaches out to the die corner (35.64 um). It is kept for the PHY's LC-PLL.
   The block is placed with this corner beside the PLL, and the top keeps its
   own cells and M1 to M5 wiring out of the PLL's keep-out beyond the block's
   edges.

Test inputs
   test_mode and scan_en are held low in functional use. scan_clk is used only
   with test_mode high.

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
   outputs keep their last values until two clk_link edges after the leg opens
   again. PHY data is ignored until the link reset has ended and the lanes
   have aligned.

Trial views
-----------

``VIEWS_PARASITICS=placement`` writes the SPEF from placement estimates, so
that the views can be tried on a placed or clock tree database before routing.
Views written so are estimates and are not handed off. Every figure that runs
through the SRAMs rests on their typical-only models and is an estimate too.
