PYTHON ?= python3
# CHECK_SOURCES names an ECO's patched copy in place of the project's sources, CHECK_WORK the folder
# of the runs, so that two designs can be checked side by side
CHECK_OPTIONS = $(if $(CHECK_SOURCES),--sources $(CHECK_SOURCES)) $(if $(CHECK_WORK),--work $(CHECK_WORK))
SIM_CHECKS = $(PYTHON) scripts/sim_checks.py $(if $(CHECK_TIMEOUT),--timeout $(CHECK_TIMEOUT)) $(CHECK_OPTIONS)

.PHONY: check-reset check-scan check-rate-switch write-sdf

# the RTL always, and NETLIST as well when it is given
check-reset:
	$(SIM_CHECKS) reset $(if $(NETLIST),--netlist $(NETLIST))

# the placed database's netlist against the flow's chain listing, or SCAN_NETLIST instead
SCAN_ODB ?= $(PLACED_ODB)
SCAN_CHAINS ?= $(FLOW_REPORTS)/scan_chains.tsv

check-scan:
	$(SIM_CHECKS) scan --chains $(SCAN_CHAINS) $(if $(SCAN_NETLIST),--netlist $(SCAN_NETLIST),--odb $(SCAN_ODB))

# SDF of the routed database at SS and FF, one session each, with the netlist written beside it
SDF_ODB ?= $(FINAL_RESULTS)/6_final.odb
SDF_SPEF ?= $(FINAL_RESULTS)/6_final.spef
SDF_SDC ?= $(FINAL_RESULTS)/6_final.sdc
SDF_DIR ?= build/sdf

write-sdf:
	mkdir -p $(SDF_DIR)
	for corner in ss ff; do \
	  SDF_CORNER=$$corner SDF_ODB=$(SDF_ODB) SDF_SPEF=$(SDF_SPEF) SDF_SDC=$(SDF_SDC) \
	    SDF_FILE=$(SDF_DIR)/cerredo_dprx_$$corner.sdf SDF_NETLIST=$(SDF_DIR)/cerredo_dprx_$$corner.v \
	    openroad -no_init -no_splash -threads 1 -exit scripts/write_sdf.tcl > $(SDF_DIR)/$$corner.log 2>&1 || \
	    { tail -5 $(SDF_DIR)/$$corner.log; exit 1; }; \
	done

# the same database with its SDF at both corners, checked against the hand-off netlist NETLIST;
# RATE_SWITCH_FAULT=NS holds the uhbr leg open for NS ns from the first switch, and the run must fail.
# A run loads its SDF for about 20 minutes and simulates for about 30, so each tool gets 90 minutes.
RATE_SWITCH_DIR ?= build/checks/rate_switch

check-rate-switch:
	$(PYTHON) scripts/sim_checks.py --timeout $(or $(CHECK_TIMEOUT),5400) $(CHECK_OPTIONS) rate-switch --odb $(SDF_ODB) --spef $(SDF_SPEF) --sdc $(SDF_SDC) \
	  --netlist $(or $(NETLIST),$(FINAL_RESULTS)/6_final.v) --folder $(RATE_SWITCH_DIR) \
	  $(if $(RATE_SWITCH_FAULT),--leg-fault-ns $(RATE_SWITCH_FAULT))

# placed layout picture for the runs folder: cells blue, SLVT cells orange, macros green, keep-out red
PICTURE_ODB ?= $(PLACED_ODB)
placement-picture:
	mkdir -p build/picture
	PICTURE_ODB=$(PICTURE_ODB) PICTURE_BOXES=build/picture/boxes.txt openroad -python -no_init -no_splash -exit scripts/picture_boxes.py
	$(PYTHON_EXE) scripts/picture_draw.py build/picture/boxes.txt runs/layout.png
