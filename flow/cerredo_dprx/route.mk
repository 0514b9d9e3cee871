# routing stage settings, kept apart from config.mk so that the flow's content stamps redo only the
# routing stage when they change

# the clock trunk and branches, every clock net that drives no register, on M6 and M7 as the
# floorplan plan sets; the leaf nets stay on the signal layers
export MIN_CLK_ROUTING_LAYER_TRUNK = M6
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/grt_pre.tcl
