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

Every limit in the table is stated in the CERREDO-DPRX specification (Clock
tree budget). Besides insertion, skew and the port register window, that
section caps SLVT cells at 35% of all cells and requires the clock-gating
checks on the rate mux legs and on every lane and map gate to be met in every
mode at SS and FF. ``make -k timing-checks`` runs all three checks and goes on
past a failed one.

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
setup and hold slack at the enable pin of every ICG cell in the database, and
writes the table below. The gates are the two rate mux legs, the lane gates of
lanes 1 to 3 and the map gate, together with the copies of the map gate that
the clock tree step places, one for each row of map engines
(``lane1_u_map_gate.u_cell`` to ``lane3_u_map_gate.u_cell``). A copy keeps the
enable of the map gate and is recognized by its enable register, not by its
name. Any other ICG cell is listed as a clock gate and is held to the same
rule.

Every enable is a flop output and is timed by the ICG cell's own Liberty setup
and hold (setup_rising and hold_rising from ENA to CLK), with every clock
propagated. A gate near the root sees its clock well before the register that
drives its enable does. *ICG setup violations and set_clock_gating_check*
(sections 2.1 and 2.2) describes this case. After the tree is built, the
enable is held against the clock as it arrives at the gate's own clock pin,
not at the sinks of the tree. The reference does not say whether the early or
the late arrival of that clock is used for setup or for hold.

OpenSTA times setup with the late enable against the earliest arrival of the
clock at the gate's CLK pin, and hold with the early enable against the latest
arrival, each with the derates of the constraints. It then credits the
reconvergence pessimism of the clock path that the enable register and the
gate share. A hold check against the early arrival at the gate would be
more optimistic by the spread between the early and late arrivals there, so
OpenSTA's pairing is the more pessimistic one and is the figure reported. The
session compares the clock arrival of every check with the earliest and latest
arrivals of the same clock edge at the pin. Should a check use another
arrival, its slack is moved by the difference to the earliest arrival for
setup or to the latest for hold. Note that set_clock_gating_check does not
change the slack of an ICG cell in OpenSTA, so it cannot add a margin to these
gates.

Only such a check gives a figure. A cell without one names the reason, and the
target fails on it unless the gate can clock nothing in that mode.

.. list-table::
   :header-rows: 1

   * - Entry
     - Meaning
   * - not found
     - the gate is not in the database
   * - no check
     - nothing times the enable against the clock at the gate (a false path,
       or no clock there)
   * - max delay, min delay
     - a delay exception bounds the enable without the clock latency, so the
       clock at the gate does not enter
   * - ideal clock
     - the clock at the gate is not propagated
   * - no register
     - the gate has no figure, and its output reaches no clocked pin in that
       mode

Every session traces the output (GCLK) of every gate forward through wires and
cell arcs, and stops where the case analysis of the mode disables every arc
from a cell input to its output. It counts the pins reached that clock a flop,
a latch, an SRAM or a further gate. The trace reads the netlist and the
constants only, because the generated clock on the link mux output would hide
the word clocks behind it whatever the case analysis. A gate that reaches no
clocked pin may go without a figure in that mode. Every gate must reach a
clocked pin in uhbr and in hbr, and a gate that reaches none must have a stop,
or the target fails.

The target also fails on a negative slack, and on a mode or corner without
timing. The legs (``u_clocks.u_rate_mux.u_uhbr_gate.u_cell`` and
``u_hbr_gate.u_cell``), ``gen_gate[1]`` to ``gen_gate[3]`` and
``u_map_gate.u_cell`` must be found in every session. Each session also writes
``MODE_CORNER.gating.tsv``, which gives the register behind every enable, the
number of clocked pins behind the gate with the pins where the trace stopped,
and the arrival of the clock at the gate for each check. ``GATING_DOC`` names
the document that receives the table, so a trial database can be checked
without rewriting this one. The table below is that of run 24, the released
database.

.. gating table begins

This table was written by ``scripts/gating_table.py`` from the timing of ``build/flow/results/asap7/cerredo_dprx/base_eco/6_final.odb`` with parasitics from ``build/views/cerredo_dprx_ss.spef``.
The check passes on this database.

==========================================  =============  =====  =============  ============  =============  ============
Gate                                        Kind           Mode   Setup SS (ps)  Hold SS (ps)  Setup FF (ps)  Hold FF (ps)
==========================================  =============  =====  =============  ============  =============  ============
``u_clocks.u_rate_mux.u_hbr_gate.u_cell``   rate mux leg   uhbr   565.8          501.0         869.0          267.5
``u_clocks.u_rate_mux.u_hbr_gate.u_cell``   rate mux leg   hbr    558.8          501.0         862.0          267.5
``u_clocks.u_rate_mux.u_hbr_gate.u_cell``   rate mux leg   shift  no register    no register   no register    no register
``u_clocks.u_rate_mux.u_uhbr_gate.u_cell``  rate mux leg   uhbr   331.5          501.1         635.1          269.8
``u_clocks.u_rate_mux.u_uhbr_gate.u_cell``  rate mux leg   hbr    324.5          501.1         628.1          269.8
``u_clocks.u_rate_mux.u_uhbr_gate.u_cell``  rate mux leg   shift  no register    no register   no register    no register
``gen_gate[1].u_lane_gate.u_cell``          lane gate      uhbr   679.9          204.0         796.1          118.2
``gen_gate[1].u_lane_gate.u_cell``          lane gate      hbr    907.4          204.0         1023.6         118.2
``gen_gate[1].u_lane_gate.u_cell``          lane gate      shift  9409.9         204.0         9526.1         118.2
``gen_gate[2].u_lane_gate.u_cell``          lane gate      uhbr   677.2          203.3         792.6          120.3
``gen_gate[2].u_lane_gate.u_cell``          lane gate      hbr    904.7          203.3         1020.1         120.3
``gen_gate[2].u_lane_gate.u_cell``          lane gate      shift  9407.2         203.3         9522.6         120.3
``gen_gate[3].u_lane_gate.u_cell``          lane gate      uhbr   678.8          201.6         794.7          118.3
``gen_gate[3].u_lane_gate.u_cell``          lane gate      hbr    906.3          201.6         1022.2         118.3
``gen_gate[3].u_lane_gate.u_cell``          lane gate      shift  9408.8         201.6         9524.7         118.3
``u_map_gate.u_cell``                       map gate       uhbr   632.3          229.1         755.8          127.1
``u_map_gate.u_cell``                       map gate       hbr    859.8          229.1         983.3          127.1
``u_map_gate.u_cell``                       map gate       shift  9362.3         229.1         9485.8         127.1
``lane1_u_map_gate.u_cell``                 map gate copy  uhbr   617.8          247.0         747.4          139.4
``lane1_u_map_gate.u_cell``                 map gate copy  hbr    845.3          247.0         974.9          139.4
``lane1_u_map_gate.u_cell``                 map gate copy  shift  9347.8         247.0         9477.4         139.4
``lane2_u_map_gate.u_cell``                 map gate copy  uhbr   627.2          238.8         757.3          133.3
``lane2_u_map_gate.u_cell``                 map gate copy  hbr    854.7          238.8         984.8          133.3
``lane2_u_map_gate.u_cell``                 map gate copy  shift  9357.2         238.8         9487.3         133.3
``lane3_u_map_gate.u_cell``                 map gate copy  uhbr   636.6          230.5         768.3          125.8
``lane3_u_map_gate.u_cell``                 map gate copy  hbr    864.1          230.5         995.8          125.8
``lane3_u_map_gate.u_cell``                 map gate copy  shift  9366.6         230.5         9498.3         125.8
==========================================  =============  =====  =============  ============  =============  ============

A cell marked no register belongs to a gate whose output reaches no clocked pin in that mode, because the case analysis stops it at ``u_clocks.u_link_mux.u_cell/A1``.

.. gating table ends

Rate mux legs in shift
~~~~~~~~~~~~~~~~~~~~~~

In shift, test_mode is held at 1, so the link test mux
(``u_clocks.u_link_mux``) passes scan_clk and blocks the rate mux output. Each
leg gate drives only the OR merge of the rate mux, and the merge drives only
the link test mux. A glitch on a leg in shift therefore clocks nothing, and the
trace finds no clocked pin behind either leg. If test_mode were held at 0 in
shift, the legs would reach the whole link tree and the target would fail on
them.

The enable registers of the legs are clocked by scan_clk through their own
test muxes in shift, while the gates keep their word clocks. The shift
constraints bound that crossing by a max delay without clock latency and cut
its hold, so the legs have no gate figure in shift and their table cells read
no register. *ICG setup violations and set_clock_gating_check* (section 5.1)
fixes the enable by case analysis in test mode and turns the check off. Here
the enable is left free, and the exemption rests on the trace instead.
