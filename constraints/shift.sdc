source /opt/signoff/sdc.tcl

# port clocks
create_clock -name clk_uhbr -period 1000 [get_ports clk_uhbr]
create_clock -name clk_hbr -period 1234.5 [get_ports clk_hbr]
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# hold test_mode high, so every test mux passes scan_clk and the reset synchronizers are bypassed.
# scan_en stays free, so that shift and capture are both timed between all the trees scan_clk feeds.
set_case_analysis 1 [get_ports test_mode]

# every test mux output carries a generated clock with scan_clk as its single master, so the link,
# apb and rate mux trees are timed as one clock. OpenSTA would otherwise count the functional clock
# on each register behind a mux, case analysis or not.
proc test_mux_output {pattern} {
  set mux [get_cells -hierarchical -filter "ref_name =~ AO22x*" $pattern]
  return [get_pins -of_objects $mux -filter "direction == output"]
}
# scan_clk through the link test mux
create_generated_clock -name clk_link -combinational -master_clock scan_clk -source [get_ports scan_clk] [test_mux_output *u_link_mux?u_cell]
# scan_clk through the apb test mux
create_generated_clock -name clk_apb -combinational -master_clock scan_clk -source [get_ports scan_clk] [test_mux_output *u_apb_mux?u_cell]
# rate mux control, uhbr leg
create_generated_clock -name clk_uhbr_control -combinational -master_clock scan_clk -source [get_ports scan_clk] [test_mux_output *u_uhbr_test_mux?u_cell]
# rate mux control, hbr leg
create_generated_clock -name clk_hbr_control -combinational -master_clock scan_clk -source [get_ports scan_clk] [test_mux_output *u_hbr_test_mux?u_cell]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# the word clocks still reach the rate mux gates, whose enables now come from scan_clk registers, so
# those crossings keep a bound of one uhbr period without clock latency, in place of a clock group.
set scan_side [get_clocks {scan_clk clk_link clk_apb clk_uhbr_control clk_hbr_control}]
set_max_delay 1000 -ignore_clock_latency -from $scan_side -to [get_clocks {clk_uhbr clk_hbr}]
# unrelated clocks, no hold
set_false_path -hold -from $scan_side -to [get_clocks {clk_uhbr clk_hbr}]

# rate mux legs, lane and map gates
# these are ICG cells, whose own Liberty setup and hold make the check, so no margin is added
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*" {*u_rate_mux?* *u_lane_gate?u_cell *u_map_gate?u_cell}]
set_clock_gating_check -setup 0 -hold 0 $clock_gates

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM macros have a typical view only, so they take 10% in place of 5%
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# link side ports
set link_inputs [get_ports {phy_rx_data* link_rst_n}]
set link_outputs [get_ports {err_trigger status_*}]
set_input_delay {*}[at_mean_arrival clk_link] -max 3000 $link_inputs
set_input_delay {*}[at_mean_arrival clk_link] -min 0 $link_inputs
set_output_delay {*}[at_mean_arrival clk_link] -max 3000 $link_outputs
set_output_delay {*}[at_mean_arrival clk_link] -min 0 $link_outputs

# apb side ports
set apb_inputs [get_ports -filter "direction == input" {apb_* presetn}]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}[at_mean_arrival clk_apb] -max 3000 $apb_inputs
set_input_delay {*}[at_mean_arrival clk_apb] -min 0 $apb_inputs
set_output_delay {*}[at_mean_arrival clk_apb] -max 3000 $apb_outputs
set_output_delay {*}[at_mean_arrival clk_apb] -min 0 $apb_outputs

# scan ports, 30% of the shift period
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}[at_mean_arrival clk_link] -max 3000 $scan_inputs
set_input_delay {*}[at_mean_arrival clk_link] -min 0 $scan_inputs
set_output_delay {*}[at_mean_arrival clk_link] -max 3000 [get_ports scan_out*]
set_output_delay {*}[at_mean_arrival clk_link] -min 0 [get_ports scan_out*]
