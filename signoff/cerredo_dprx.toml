include = "signoff/cerredo_dprx.limits.toml"
design = "design.json"
# a flat 51,000-cell block with nine SRAMs takes several times the stock time-outs
patience = 3

# the flow run whose layout is judged: make's FLOW_RUN after its ECO rounds (make eco), which
# copies the synthesized netlist beside the final database
[vars]
run = "base_eco"

[files]
synth = "build/flow/results/asap7/cerredo_dprx/$run/1_2_yosys.v"
odb = "build/flow/results/asap7/cerredo_dprx/$run/6_final.odb"
gds = "build/flow/results/asap7/cerredo_dprx/$run/6_final.gds"

[[mode]]
name = "uhbr"
sdc = ["constraints/uhbr.sdc"]

[[mode]]
name = "hbr"
sdc = ["constraints/hbr.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps registers for scan flops after the floorplan and stitches eight chains after global placement"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are 32-bit words on word addresses, so the two low address bits are not decoded (register map in the interface document)"

# synthesis re-encodes these enumerated state registers (Yosys fsm) and folds the registered 8b/10b
# table lookup into registers ahead of the table, so they have no partner of the same name
[[retimed]]
registers = ["gen_decode*.u_rs_decoder.u_solver.target_q*", "gen_map*.u_map_engine.operation*", "u_link_regs.lane_active*", "u_link_regs.state*", "gen_decode*.u_symbol_decode.value*"]
reason = "state machines re-encoded and a registered table lookup moved by synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

# resets
[[crossing]]
scheme = "reset"
from = ["link_rst_n", "presetn"]
modes = ["uhbr", "hbr"]
reason = "outside pins, asserted without a clock and released through the reset synchronizers"

[[crossing]]
scheme = "other"
from = ["link_rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so in shift both pins drive the resets directly and are timed as inputs"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "set before use and held by case analysis in every mode"

# rate mux
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.select_uhbr*"]
reason = "rate select into each leg's own word clock"

[[crossing]]
scheme = "other"
from = ["u_clocks.u_rate_mux.uhbr_on*", "u_clocks.u_rate_mux.hbr_on*"]
modes = ["shift"]
reason = "in shift the test muxes clock the leg enables from scan_clk, while each leg's gate stays on its word clock, and the link test mux passes scan_clk, not the legs"

[[crossing]]
scheme = "synchroniser"
from = ["u_clocks.u_rate_mux.uhbr_on*", "u_clocks.u_rate_mux.hbr_on*"]
reason = "each leg enable into the other leg and into the apb domain"

[[crossing]]
scheme = "static"
from = ["u_clocks.u_rate_mux.uhbr_on*"]
to = ["u_link_reset.rate_uhbr*"]
modes = ["hbr"]
reason = "in hbr the uhbr leg is closed and its enable stays low while clk_link samples it"

# apb and link handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req", "u_apb.hold_request*"]
reason = "request and hold into the link domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_write*", "u_apb.req_addr*", "u_apb.req_wdata*"]
reason = "held stable from before req rises until ack is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_regs.ack", "u_link_reset.u_hold_sync.q*"]
reason = "acknowledge and hold acknowledge into the apb domain"

[[crossing]]
scheme = "qualified"
from = ["u_link_regs.ack_rdata*", "u_link_regs.ack_error*"]
reason = "held stable from before ack rises until req falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_comparator.locked*", "u_comparator.checked_word*", "u_deskew.deskewed*", "gen_lane*u_frontend.aligned*", "u_link_reset.datapath_rst*"]
reason = "link status bits, each read alone in the apb domain"

[power]
workload = "test=workload"
