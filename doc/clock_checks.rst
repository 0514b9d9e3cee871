CERREDO-DPRX clock checks
=========================

The clock tree of CERREDO-DPRX is held to the limits of the specification by
three scripts of the project, beside the sign-off command. They measure
insertion, skew and the port register window with the SRAM clock pins
included, which the tree builder leaves out. They count the SLVT cells against
their cap, and they write the enable slacks of every clock gate in every mode
and corner into this document. Each is a make target that needs a database
whose clock tree is built, and each fails when a figure misses its limit or
when something that it must measure cannot be found.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Figure
     - Limit
   * - ``check-clock-tree``
     - ``scripts/clock_report.tcl``
     - insertion from the word-clock pin, per mode and corner
     - 350 ps
   * -
     -
     - skew over the link flops and SRAM clock pins, per mode and corner
     - 80 ps
   * -
     -
     - port register window, per mode and corner
     - 25 ps
   * - ``check-slvt``
     - ``scripts/slvt_share.py``
     - SLVT cells among the standard cells
     - 35%
   * - ``check-gating``
     - ``scripts/gating_table.py``
     - setup and hold slack of every clock gate enable, every mode and corner
     - 0 ps

The insertion, skew and window limits are those of the CERREDO-DPRX
specification (Clock tree budget). The SLVT cap and the rule that every gate
enable meets setup and hold in every mode at both corners are targets of the
block that the specification does not state. ``make -k timing-checks`` runs
all three checks and goes on past a failed one.

Running the checks
------------------

The database is named by ``TIMING_ODB``, which defaults to the final database
of the flow, and ``SPEF`` names its extracted parasitics. Without ``SPEF`` the
parasitics are estimated from placement, with clock wires on M5 as the tree
builder sees them, so such figures are estimates. For example, a trial tree is
checked with::

   make -j3 check-clock-tree check-gating TIMING_ODB=build/timing/trial/4_1_cts.odb

Every mode and corner is timed in an openroad session of its own, using one
thread, and ``-j3`` runs three sessions at once. A session reads the database,
the ASAP7 libraries of each threshold voltage that the netlist uses at SS or
FF, and the Liberty view of each SRAM. It sets ``clock_tree_built`` and reads
the mode's constraints, which propagate every clock and derate the SRAMs by
10%. The sessions are run again on every call, so no figure outlives its
database. Their reports go to ``build/timing/NAME/``, where NAME is the
database's file name. The file ``MODE_CORNER.sinks.tsv`` lists the arrival at
every sink for a closer look.

A session stops with an error when the database has no clock tree (the
clk_link root drives a pin other than a buffer or inverter), or when a cell
other than tap, fill or decap has no Liberty view at the corner, because such
a cell would drop out of every path.

Clock arrivals
--------------

``check-clock-tree`` times the uhbr and hbr modes at SS and FF and prints one
table with a row for each. Each figure uses the late arrival of the rising
edge, with the late derate. The arrival at the word-clock pin (clk_uhbr or
clk_hbr) is taken as the timing report shows it, after the driving cell that
the constraints place on the port, and is subtracted from every sink.

.. list-table::
   :header-rows: 1

   * - Column
     - Meaning
   * - flops
     - edge-triggered registers clocked by clk_link
   * - sram_pins
     - clock pins of the SRAMs (clk of fakeram_256x128, rclk and wclk of
       fakeregfile_128x64), each of which must be reached by clk_link
   * - port_registers
     - PHY input registers and the registers that drive err_trigger and
       status_*
   * - pin_ps
     - arrival at the word-clock pin
   * - insertion_ps
     - latest arrival at any flop or SRAM clock pin, the open leg's selector
       flops included, less the pin arrival
   * - skew_ps
     - latest less earliest arrival over the link flops and SRAM clock pins
   * - window_ps
     - largest distance of a port register's arrival from the mean of all
       port registers

A PHY input register is a flop whose D pin is reached from a phy_rx_data bit
through buffers, delay cells or inverters only. A trigger or status register
is found back from its port through buffers and inverters. Every phy_rx_data
bit must reach at least one input register and every trigger and status port
must come from a register, or the row is marked not measured. The selector
flops of the rate mux are clocked apart from the link tree and are left out
of the skew, and the scan lockup latches are left out of every figure. The register clock tree of
pclk is not checked here.

The verdict of a row is pass, a miss with the figures over their limits, or
not measured with the reason. The target fails unless every row passes.

SLVT share
----------

``check-slvt`` counts the standard cells of a netlist or a database by
threshold voltage, from the cell name (``_ASAP7_75t_SL``, ``_L`` or ``_R``).
Macros, tap, fill and decap cells are not counted. A netlist is read as
Verilog by ``python3 scripts/slvt_share.py NETLIST.v``, and any cell in it
that is neither an ASAP7 cell nor a macro named in ``design.json`` is an
error. A database needs the odb module, so the target runs the script under
``openroad -python``.

Clock gate enables
------------------

``check-gating`` times the uhbr, hbr and shift modes at SS and FF, takes the
setup and hold slack at the enable pin of every ICG cell, and writes the table
below. The gates are the two rate mux legs and the lane and map clock gates.
Their enables are flop outputs, and the constraints check them with the ICG
cell's own Liberty setup and hold. The table is rewritten on each call, and
the target fails on a negative slack. A gate whose clock reaches clk_link in
a mode must be timed there, so a lost constraint also fails. A rate mux leg
whose word clock is not the master of clk_link in a mode (both legs in shift)
may be left untimed, since its output is blocked by the test mux.

.. gating table begins

This table was written by ``scripts/gating_table.py`` from the timing of ``/work/main/build/flow/results/asap7/cerredo_dprx/base_eco/6_final.odb`` with parasitics from ``build/views/cerredo_dprx_ss.spef``.

==========================================  ============  =====  =============  ============  =============  ============
Gate                                        Kind          Mode   Setup SS (ps)  Hold SS (ps)  Setup FF (ps)  Hold FF (ps)
==========================================  ============  =====  =============  ============  =============  ============
``u_clocks.u_rate_mux.u_hbr_gate.u_cell``   rate mux leg  uhbr   850.0          275.9         1008.5         150.2
``u_clocks.u_rate_mux.u_hbr_gate.u_cell``   rate mux leg  hbr    843.0          275.9         1001.5         150.2
``u_clocks.u_rate_mux.u_hbr_gate.u_cell``   rate mux leg  shift  731.1          not timed     858.4          not timed
``u_clocks.u_rate_mux.u_uhbr_gate.u_cell``  rate mux leg  uhbr   418.5          439.5         677.5          236.7
``u_clocks.u_rate_mux.u_uhbr_gate.u_cell``  rate mux leg  hbr    411.5          439.5         670.5          236.7
``u_clocks.u_rate_mux.u_uhbr_gate.u_cell``  rate mux leg  shift  530.7          not timed     759.8          not timed
``gen_gate[1].u_lane_gate.u_cell``          lane gate     uhbr   639.1          239.2         767.1          139.2
``gen_gate[1].u_lane_gate.u_cell``          lane gate     hbr    866.6          239.2         994.6          139.2
``gen_gate[1].u_lane_gate.u_cell``          lane gate     shift  9369.1         239.2         9497.1         139.2
``gen_gate[2].u_lane_gate.u_cell``          lane gate     uhbr   632.3          245.7         764.5          139.4
``gen_gate[2].u_lane_gate.u_cell``          lane gate     hbr    859.8          245.7         992.0          139.4
``gen_gate[2].u_lane_gate.u_cell``          lane gate     shift  9362.3         245.7         9494.5         139.4
``gen_gate[3].u_lane_gate.u_cell``          lane gate     uhbr   643.2          236.0         777.0          131.0
``gen_gate[3].u_lane_gate.u_cell``          lane gate     hbr    870.7          236.0         1004.5         131.0
``gen_gate[3].u_lane_gate.u_cell``          lane gate     shift  9373.2         236.0         9507.0         131.0
``lane1_u_map_gate.u_cell``                 map gate      uhbr   594.1          269.8         732.8          153.0
``lane1_u_map_gate.u_cell``                 map gate      hbr    821.6          269.8         960.3          153.0
``lane1_u_map_gate.u_cell``                 map gate      shift  9324.1         269.8         9462.8         153.0
``lane2_u_map_gate.u_cell``                 map gate      uhbr   617.9          243.3         751.9          131.8
``lane2_u_map_gate.u_cell``                 map gate      hbr    845.4          243.3         979.4          131.8
``lane2_u_map_gate.u_cell``                 map gate      shift  9347.9         243.3         9481.9         131.8
``lane3_u_map_gate.u_cell``                 map gate      uhbr   610.1          255.5         751.5          140.2
``lane3_u_map_gate.u_cell``                 map gate      hbr    837.6          255.5         979.0          140.2
``lane3_u_map_gate.u_cell``                 map gate      shift  9340.1         255.5         9481.5         140.2
``u_map_gate.u_cell``                       map gate      uhbr   609.5          251.1         742.6          139.3
``u_map_gate.u_cell``                       map gate      hbr    837.0          251.1         970.1          139.3
``u_map_gate.u_cell``                       map gate      shift  9339.5         251.1         9472.6         139.3
==========================================  ============  =====  =============  ============  =============  ============

A gate marked not timed has a clock that does not reach clk_link in that mode.

.. gating table ends
