export DESIGN_NAME = cerredo_dprx
export PLATFORM = asap7

export BLOCK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(BLOCK_DIR)/../..)

# synthesis
# rtl/models holds simulation models of the SRAMs and is never synthesized
export VERILOG_FILES = $(PROJECT_DIR)/rtl/dprx_pkg.sv $(filter-out %/dprx_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# sram macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# floorplan
# the flow's first outline only; floorplan.tcl sets the die fixed at RTL freeze
export CORE_UTILIZATION = 50
export FOOTPRINT_TCL = $(BLOCK_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(BLOCK_DIR)/scan_swap.tcl
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/place.tcl

# timing repair at both corners, each with the SRAM views
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 15

# the test mux selects the clock ahead of each port's reference pin, where report_checks -from
# does not end, so the stock metrics are left out and the flow reports each mode itself
export SKIP_REPORT_METRICS = 1

# clock tree
export PRE_CTS_TCL = $(BLOCK_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(BLOCK_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_SDC_FILE = $(SDC_FILE)

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

include $(BLOCK_DIR)/route.mk

# final
export PRE_FINAL_REPORT_TCL = $(BLOCK_DIR)/final_pre.tcl
