source $::env(VIEWS_VARS)
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set link_clock [dict get {uhbr clk_uhbr hbr clk_hbr shift scan_clk} $mode]
set apb_clock [dict get {uhbr pclk hbr pclk shift scan_clk} $mode]
set paths [list \
  err_trigger output $link_clock \
  status_lock output $link_clock \
  apb_psel setup $apb_clock \
  apb_psel hold $apb_clock \
  phy_rx_data\[0\] setup $link_clock \
  phy_rx_data\[0\] hold $link_clock]

# Each figure is taken with a port delay of zero, so a setup or hold figure is the constraint at the
# input as the model states it, and a clock-to-output figure is the latest arrival at the output.
proc measure {port check clock} {
  if {$check eq "output"} {
    set_output_delay 0 -clock $clock [get_ports $port]
    set path [find_timing_paths -from [get_clocks $clock] -to [get_ports $port] -path_delay max]
  } else {
    set_input_delay 0 -clock $clock [get_ports $port]
    set path [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] \
      -path_delay [dict get {setup max hold min} $check]]
  }
  if {![llength $path]} {
    return ""
  }
  set slack [get_property $path slack]
  if {$check eq "hold"} {
    return [expr {-$slack}]
  }
  return [expr {[get_property [get_clocks $clock] period] - $slack}]
}

set file [open $::env(VIEWS_SDC)]
set constraints [string map [list "\\\n" " "] [read $file]]
close $file

# model in a top of its own
# The model comes first, because once the netlist is read its module cerredo_dprx would take the
# place of the model cell of the same name.
read_liberty $::env(VIEWS_LIBERTY)
set top $::env(VIEWS_CHECK_DIR)/compare_${mode}_${corner}.v
set file [open $top w]
puts $file "module views_top (clk_uhbr, clk_hbr, pclk, scan_clk, apb_psel, phy_rx_data, err_trigger, status_lock);
  input clk_uhbr;
  input clk_hbr;
  input pclk;
  input scan_clk;
  input apb_psel;
  input \[79:0\] phy_rx_data;
  output err_trigger;
  output status_lock;
  cerredo_dprx u_block (.clk_uhbr (clk_uhbr), .clk_hbr (clk_hbr), .pclk (pclk), .scan_clk (scan_clk),
    .apb_psel (apb_psel), .phy_rx_data (phy_rx_data), .err_trigger (err_trigger), .status_lock (status_lock));
endmodule"
close $file
read_verilog $top
link_design views_top

# port clocks and loads as in the block constraints
foreach line [split $constraints \n] {
  if {[regexp {^\s*(create_clock|set_load)\s} $line]} {
    eval $line
  }
}
# With ideal clocks OpenSTA adds the model's clock tree path arcs to every setup and hold check,
# which already holds the insertion delay, so the clocks are propagated as in any routed top.
set_propagated_clock [all_clocks]

set model {}
foreach {port check clock} $paths {
  lappend model [measure $port $check $clock]
}

# database as the model was written
foreach library $::env([dict get {ss SLOW ff FAST} $corner]_LIB_FILES) {
  read_liberty $library
}
read_verilog $::env(VIEWS_NETLIST)
link_design cerredo_dprx
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_SDC)

# port clocks in place of the test mux clocks, exactly as for the model
set port_clocks {}
foreach clock [all_clocks] {
  if {![$clock is_generated]} {
    lappend port_clocks [get_name $clock]
  }
}
foreach line [split $constraints \n] {
  if {[regexp {^\s*create_generated_clock\s} $line]
      && [regexp {\s-name\s+(\S+)} $line -> name]
      && [regexp {\s-master_clock\s+(\S+)} $line -> master]} {
    set pins [[sta::find_clock $name] sources]
    delete_generated_clock [get_clocks $name]
    set stopped [lsearch -all -inline -not -exact $port_clocks $master]
    if {[llength $stopped]} {
      set_sense -type clock -stop_propagation -clocks [get_clocks $stopped] $pins
    }
  }
}
set_propagated_clock [all_clocks]

# write_timing_model sets port delays, port loads and derates aside, and its arcs leave out clock
# uncertainty. The loads of the constraints stay, since the top above applies them to the model.
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]

set database {}
foreach {port check clock} $paths {
  lappend database [measure $port $check $clock]
}

# comparison
# Setup and hold agree to 0.1 ps. Clock-to-output runs up to 4 ps early at the 10 fF load, because
# the model adds that load to its output driver and leaves out the wire between driver and pin, so
# 5 ps is allowed.
set tolerance 5.0
set failed 0
set file [open $::env(VIEWS_CHECK_DIR)/compare.tsv a]
foreach {port check clock} $paths database_figure $database model_figure $model {
  set row [list $mode $corner $port $check $clock]
  if {$database_figure eq "" || $model_figure eq ""} {
    puts "views: $mode $corner $port $check is missing in the [expr {$database_figure eq "" ? "database" : "model"}]"
    set failed 1
    lappend row - - -
  } else {
    set difference [expr {round(10 * ($model_figure - $database_figure)) / 10.0}]
    if {abs($difference) > $tolerance} {
      puts "views: $mode $corner $port $check differs by $difference ps, beyond $tolerance ps"
      set failed 1
    }
    lappend row [format %.1f $database_figure] [format %.1f $model_figure] $difference
  }
  puts [join $row \t]
  puts $file [join $row \t]
}
close $file
exit $failed
