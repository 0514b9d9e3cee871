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
   * - the same, channel of 11.07 um (runs 3 and 4)
     - 350.6 / 355.7
     - 293.0
     - 57.6
     - 318.0 to 350.6
     - 11.8
     - 4,326
   * - the same, channel of 11.232 um (run 5)
     - 346.1 / 351.2
     - 291.4
     - 54.8
     - 315.3 to 346.1
     - 11.5
     - 4,256

   * - the same on run 7's placement (4 um pin channel)
     - 342.7 / 345.5
     - 265.0
     - 90.6
     - 265.0 to 336.7
     - 14.6
     - not repaired
   * - map gate per row, SRAM feed by arrival (runs 8 on)
     - 322.7 / 325.5
     - see below
     - 38.1
     - see below
     - 16.2
     - 4,035

The later floorplans widen the channel between the map columns
(:doc:`routing`), and each new placement moved the tree by a few picoseconds.
On the run 5 database the registers arrive at 291.4 to 326.8 ps and the SRAM
clock pins at 315.3 to 346.1 ps at SS in uhbr, so the SRAM pins are the latest
sinks and set both the insertion and most of the skew. The hbr leg is 5 ps
slower than the uhbr leg, and the tree misses the 350 ps budget by 1.2 ps in
hbr before routing. At FF it gives 235.4 ps (uhbr) and 237.8 ps (hbr) of
insertion and 44.5 ps of skew. The port registers needed no branch of their
own: at SS the PHY input registers arrive at 303.1 to 315.4 ps and the trigger
and status registers at 298.0 to 317.9 ps, a window of 11.5 ps about their
mean (12.3 ps at FF).

Map gate per row
----------------

Run 7's placement, with the inner column's pin channel, moved the map engines,
and the same tree gave 90.6 ps of skew. Grouped by branch, the registers of
the eight map engines arrived at 326.7 to 355.6 ps at SS in uhbr and every
other register at 280.2 to 325.5 ps: the one map gate's branch, spread over
the 135 um of the map columns, was two levels deeper than the rest. The SRAM
buffers, fed two levels above the leaves in that trial, came at 265.0 to
336.7 ps, so they set the early end.

The clock step now copies the map gate once for each row of map macros, with
the same clock, enable and test enable, so that each gate clocks the two map
engines and two SRAMs of one lane. Each SRAM buffer is then fed from the net
of its own tree whose driver arrives nearest to the registers' median less
50 ps (the buffer stage measured before), with 1 ps of mismatch weighed as
10 um of wire. On run 7's placement this gave 322.7 ps (uhbr) and 325.5 ps
(hbr) of insertion at SS, 228.4 and 229.5 ps at FF, 38.1 ps of skew at SS
(40.8 ps at FF) and a port window of 16.2 ps (19.3 ps at FF), all with
placement parasitics and the clock wires on M5 (``make clock-report`` on the
trial database). The tree and its repair added 4,035 hold buffers.

Routed trees
------------

With the parasitics extracted after routing (``make check-clock-tree`` with
the flow's SPEF), run 11 had 300.6 ps (uhbr) and 302.6 ps (hbr) of insertion
at SS, 58.6 ps of skew and an 18.4 ps port window. The ECO rounds then put a
buffer behind each word-clock port, and ``base_eco`` has 325.1 and 327.6 ps at
SS (215.5 and 216.5 ps at FF), 58.5 ps of skew at SS (41.0 ps at FF) and a
port window of 15.1 ps (12.4 ps at FF), all within the budget
(``make timing-checks`` with the hand-off SPEF gave the same figures).

What was not done
------------------

From run 8 on, every clock net that drives no register (the trunk and the
branches) is routed on M6 and M7, and the leaf nets on the signal layers. The
gates keep the root buffer that the tree builder puts behind each of them,
since it builds a tree on every gate output, so the gated branches carry one
stage more than the plan's budget assumed. The SRAM buffer stage is taken as
50 ps for every SRAM, not timed for each one.
