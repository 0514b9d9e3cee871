Clock tree
==========

The clock tree was built on the placed database in four runs of the clock
step. Each figure is the late rising arrival at SS with the 5% derate and
placement parasitics, clock wires estimated on M5, taken from the word-clock
pin (``make clock-report``). The SRAM clock pins are counted among the sinks.

Stock tree
----------

The first trial used the stock settings: LVT BUFx24 buffers, the platform's
clock wire of 51 ohm/um, and the SRAMs on a macro tree of their own. Its
repair after the tree reported::

   [INFO RSZ-0094] Found 123 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 1208 hold buffers.

Muxes at the clock pins
-----------------------

With SLVT BUFx12 and BUFx16f buffers and the clock wires on M5, a scratch tree
still put 190 ps ahead of the first buffer. The timing report showed why::

   70.9   70.9 ^ clk_uhbr (in)
   48.1  138.5 ^ u_clocks.u_rate_mux.u_merge.u_cell/Y (OR2x2_ASAP7_75t_SL)
   39.3  191.9 ^ u_clocks.u_link_mux.u_cell/Y (AO22x2_ASAP7_75t_SL)

The placer had left the rate mux 45 um into the core and 55 um above the
clock pins, beside its control logic, and the tree builder had moved the link
mux, which drives the root, to the middle of its sinks. The OR gate then drove
85 um of unbuffered wire. The clock step now fixes the rate and link muxes in
a block of six columns centred on the two word-clock pins, and a BUFx24 beside
the link mux drives the trunk to the root buffer. The same path then reached
the root at 89 ps.

SRAM clock pins
---------------

The first full run of the clock step hung each SRAM clock pin on the nearest
leaf of the register tree. The SRAMs then came last, since each pin loads
25 fF and lies up to 40 um from the leaf buffer::

   67.0   42.7  278.3 ^ clkbuf_leaf_22_gen_map[0].u_map_engine.clk/Y
  133.6   51.7  329.9 ^ gen_map[5].u_map_engine.u_ram.u_macro/rclk

Each SRAM now has a BUFx24 beside its clock pins, fed from the nearest net one
level above the leaves, and each lane and map gate is fixed at the middle of
the registers it clocks. Feeding the SRAM buffers from the nearest leaf
instead gave 498 ps, and a BUFx12 from the level above gave 365 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Insertion uhbr / hbr (ps)
     - Earliest sink (ps)
     - Skew (ps)
     - SRAM pins (ps)
     - Port window (ps)
     - Hold buffers
   * - SRAMs on the nearest leaf
     - 386.6 / 391.7
     - 295.9
     - 90.7
     - 364.9 to 386.6
     - 9.1
     - 4,942
   * - SRAM buffers, gates at their registers
     - 344.5 / 349.5
     - 292.4
     - 52.0
     - 317.8 to 344.5
     - 6.9
     - 4,287
   * - the same on the final floorplan
     - 350.6 / 355.7
     - 293.0
     - 57.6
     - 318.0 to 350.6
     - 11.8
     - 4,326

The final floorplan widens the channel between the map columns by 0.27 um
(:doc:`routing`), and the placement that followed moved the tree by a few
picoseconds. At FF the final tree gives 240.4 ps (uhbr) and 242.8 ps (hbr) of
insertion and 48.5 ps of skew, with a port register window of 11.9 ps. The
port registers needed no branch of their own: at SS the PHY input registers
arrive at 299.5 to 316.8 ps and the trigger and status registers at 297.7 to
317.8 ps. The hbr leg is 5 ps slower than the uhbr leg, and the latest sinks
are SRAM clock pins, so the tree misses the 350 ps budget by 0.6 ps in uhbr
and 5.7 ps in hbr before routing.

What was not done
-----------------

The trunk is routed with the other clock nets on M4 to M7. Holding it to M6
and M7 was not tried. The gates keep the root buffer that the tree builder
puts behind each of them, since it builds a tree on every gate output, so the
gated branches carry one stage more than the plan's budget assumed.
