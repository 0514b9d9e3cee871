set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
read_liberty $::env(VIEWS_LIBERTY)
set cell [get_lib_cells -quiet cerredo_dprx_${mode}_${corner}/cerredo_dprx]
if {![llength $cell]} {
  error "$::env(VIEWS_LIBERTY) has no cell cerredo_dprx in library cerredo_dprx_${mode}_${corner}"
}
set arcs [llength [$cell timing_arc_sets]]

# one instance, driven from the mode's word or shift clock
set clock [dict get {uhbr clk_uhbr hbr clk_hbr shift scan_clk} $mode]
set wrapper $::env(VIEWS_CHECK_DIR)/${mode}_${corner}.v
set file [open $wrapper w]
puts $file "module views_top (clock, trigger);
  input clock;
  output trigger;
  cerredo_dprx u_block (.$clock (clock), .err_trigger (trigger));
endmodule"
close $file
read_verilog $wrapper
link_design views_top

# clock to trigger
report_edges -from [get_pins u_block/$clock] -to [get_pins u_block/err_trigger]
set edge [get_timing_edges -from [get_pins u_block/$clock] -to [get_pins u_block/err_trigger]]
if {![llength $edge]} {
  error "no arc from $clock to err_trigger in $::env(VIEWS_LIBERTY)"
}
set rise [get_property $edge delay_max_rise]
set fall [get_property $edge delay_max_fall]
set file [open $::env(VIEWS_CHECK_DIR)/arcs.tsv a]
puts $file [format "%s\t%s\t%s\t%.1f\t%.1f\t%d" $mode $corner $clock $rise $fall $arcs]
close $file
