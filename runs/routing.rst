Routing
=======

Global routing of the second run found no overflow on any layer. The tree
and its repair had added about 4,300 hold buffers, yet signals used only a
third of M2 and M3 and less than a tenth of M4 to M7::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              439218        140423           31.97%             0 /  0 /  0
   M3              627329        220291           35.12%             0 /  0 /  0
   M4              469918         32665            6.95%             0 /  0 /  0
   Total          2876504        452435           15.73%             0 /  0 /  0

Detailed routing then stopped 13 minutes into its first pass::

   [ERROR DRT-0255] Maze Route cannot find path of net net4996 in worker of
   routeBox ( 107730 87780 ) ( 111720 91770 ).
   Failed to find a path between pin gen_map\[6\].u_map_engine.u_ram.u_macro/rdata_out[16]
   and source aps: ( 336 639 3 ) (Idx) / ( 107730 105756 ) (coords)

All 13 failures were pins of map macros 2, 4 and 6, the inner column, whose
pin edge stands at x = 108.00 um. Every failing access point lies 270 nm west
of that edge at x = 107.73 um, which is exactly a gcell edge (189 gcells of
570 nm), and every failing worker starts there. The outer column's access
points at 126.90 um fall inside a gcell, and none of them failed. Nothing
else was near the points: the rows end 2 um short of the macros, and the only
supply metal within 2 um is an M9 strap with its single-cut stacks at 105.6 um.

The first attempt moved the gcell grid instead of the macros: global routing
was run again with ``-grid_origin {285 0}``, half a gcell. The grid that it
wrote to the database still started at 0 with a pitch of 570 nm, so the
detailed router would have met the same edge, and that run was stopped.

The inner column was then moved instead. In the third run the channel between
the columns grew from 10.8 um to 11.07 um, five sites more, which put the inner
column's access points at 107.46 um, half a gcell from the nearest edge. That
run stopped before detailed routing, because the map gate, now placed at the
middle of its registers, had been fixed on a row-end tap cell::

   [WARNING DPL-0005] Overlap check failed (1).
    u_map_gate.u_cell (ICGx5_ASAP7_75t_SL) overlaps PHY_EDGE_ROW_204_1_Right_981 (TAPCELL_ASAP7_75t_L)
   [ERROR DPL-0033] detailed placement checks failed.

The gates are now placed there but left movable. In the fourth run detailed
routing passed the point of the first failure and ran three passes (17,690,
4,144 and 3,696 violations), then stopped on 47 open nets::

   [ERROR DRT-0206] checkConnectivity error.

Every open net ends short of a pin of the inner column (maps 2, 4 and 6), and
most are driven by the HB4 delay cells that hold repair put on the SRAM inputs.
A shift of 270 nm is 7.5 M3 pitches, so the column's pins no longer lay on the
M3 tracks, as they had at 108.00 um. The channel is now 11.232 um, 432 nm more
than planned, which is a whole number of sites (8), M3 pitches (12) and M5
pitches (9). The access points then lie 137 nm inside a gcell.

The fifth run, with that floorplan, stopped five minutes into detailed routing
with DRT-0255 again, on 13 nets to pins of maps 2, 4 and 6. Its failing
workers now ended at 107.73 um, next to the moved column, and their source
access points lay on cell pins at 105.3 um and on gcell edges at 103.74 um.
The gcell edge was therefore not the cause. The failures follow the inner
column wherever it stands: its pins face the map engines across the 2 um
halo only, while the outer column's pins face the channel between the
columns.

The sixth run was to keep cells out of a further 4 um strip west of the inner
column's halo with a placement blockage. It was stopped in its floorplan step
by the end of a working session and gave no result. Started again as run 7,
it stopped in detailed placement, since the tap step had put the end caps of
the rows under the blockage::

   [WARNING DPL-0004] Placed in rows check failed (575).
   [ERROR DPL-0033] detailed placement checks failed.

The rows beside the inner column were then cut 4 um short instead, and run 7
passed placement (setup +123.7 ps uhbr, +136.5 ps hbr at SS with placement
parasitics). Its clock tree was replaced by the one described in
:doc:`clock_tree` (map gate per row), and run 8 routed that database
globally with no overflow (M2 32.6%, M3 34.5%, M4 to M7 under 8%) and added
295 hold buffers in the repair after global routing. Timed at SS with
placement parasitics, it had +41.1 ps of setup slack in uhbr, -34.4 ps in hbr
(the scan_en paths into the apb registers) and -128.7 ps of hold in shift.
Its detailed routing stopped six minutes in, again with DRT-0255 on nets to
the inner column's pins, although no cell now stood within 6 um of them. The
route guides showed why::

   gen_map\[2\].u_map_engine.ram_read_data\[47\]
   107160 42180 107730 42750 M4
   107160 42180 107730 42750 M5
   107160 42180 119130 42750 M6
   118560 42180 119130 42750 M5

The net ran from the macro's west pin over the macro on M6 to a cell at
119 um, in the channel between the columns, east of its own macro. The placer
had put part of the inner map engines' logic in that channel, and each such
net had to drop from M6 to its M4 pin inside the one gcell at the macro's
west edge. Run 9 therefore cuts every row beside and between the columns,
from 4 um west of the inner column's halo to the east core edge, and covers
that area with a placement blockage: all map engine logic lies west of both
columns, the inner pins face a free strip of 6 um, and the channel carries
only the outer column's wires. The SRAM clock buffers of the outer column,
which stood in the channel, now stand at the row ends west of the inner
column.

.. list-table::
   :header-rows: 1

   * - Run
     - Inner column x (um)
     - Detailed routing
   * - 2
     - 108.000
     - DRT-0255 in the first pass, 13 pins
   * - 4
     - 107.730
     - DRT-0206 after three passes, 47 open nets
   * - 5
     - 107.568
     - DRT-0255 in the first pass, 13 nets
   * - 6
     - 107.568, 4 um strip kept free by a blockage
     - not reached (stopped in the floorplan step)
   * - 7
     - the same
     - not reached (DPL-0033 in placement)
   * - 8
     - 107.568, rows cut 4 um short
     - DRT-0255 in the first pass, 13 nets
   * - 9
     - 107.568, no rows beside or between the columns
     - DRT-0255 in the first pass, 13 nets
   * - 10
     - 107.568, columns abutted at 33.6 um, every pin on an M4 track
     - running when written

Run 9, with no cells beside or between the columns, stopped in the same way
six minutes into detailed routing, on 13 nets to pins of maps 2, 4 and 6. Its
guides now came from the west on M2 and rose to M4 in the last gcell before
the macro edge::

   gen_map\[2\].u_map_engine.ram_read_data\[48\]
   95760 42750 107730 43320 M2
   107160 42750 107730 43320 M3
   107160 42750 107730 43320 M4

The cause was the one that every run had warned of. The macros' signal pins
are 24 nm squares on M4 at a pitch of three M4 tracks, and the map pitch of
33.75 um (a whole number of rows) is 703.125 M4 pitches, so the pins of maps
2 and 3 lay 6 nm off the tracks, those of maps 4 and 5 12 nm and those of
maps 6 and 7 18 nm, and the router warned on each of their 210 signal pins
(DRT-0419). Every failure in runs 2, 4, 5, 8 and 9 was on one of the inner
column's off-track maps (2, 4 and 6); map 0, on the tracks, never failed, and
the outer column's off-track pins had the open channel to reach them. A map
macro is exactly 700 M4 pitches tall, so from run 10 the columns are abutted
at a pitch of 33.6 um and every macro stands where its pins lie on the M4
tracks. ``make check-floorplan`` now counts the M4 signal pins off the tracks;
on run 9's placement it failed with 210 for each of maps 2 to 7.
