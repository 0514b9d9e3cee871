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

Runs 3 and 4 share their floorplan, placement and clock tree, so their clock
tree figures are equal. Run 1 wrote to the same folder as a CI test of another
checkout, which shares the build link, and every later run uses
``FLOW_RUN=layout`` for that reason. The hbr setup misses are the scan_en paths
into the apb registers, which fall under the link-to-apb crossing bound, and
the shift hold misses are apb-to-link capture paths. Both are left to the ECO
rounds (``make eco``), which have not run on a routed database. A trial of the
hbr round's repair on run 4's globally routed database, with placement
parasitics in place of extracted ones, resized 22 cells on the scan_en tree
and took hbr setup from -52.9 ps to +10.2 ps. Its routing half was not tried.
