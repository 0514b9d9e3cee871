source $::env(FLOW_VARS)
set mode $::env(FLOW_ECO_MODE)
set repair $::env(FLOW_ECO_REPAIR)

# both corners, each with the SRAM views
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(FLOW_ECO_IN)
source $::env(PLATFORM_DIR)/setRC.tcl

# One mode a session. A later read_sdc would keep the exceptions of the one before, and the
# functional modes cut the very apb to link hold paths that shift times.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# extracted parasitics, one set for both corners as in sign-off
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file rootname $::env(FLOW_ECO_OUT)].$mode.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_worst_slack -max
report_worst_slack -min

# repair with every unchanged cell held, so that only new and resized cells move
set placed {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set placed $inst [[$inst getMaster] getName]
  }
}
remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
if {$repair eq "hold"} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
} else {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
}
dict for {inst master} $placed {
  if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getName] eq $master} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {inst master} $placed {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
global_route -end_incremental

# routing
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc [file rootname $::env(FLOW_ECO_OUT)].drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(FLOW_ECO_OUT)

# slack after the round
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_worst_slack -max
report_worst_slack -min
