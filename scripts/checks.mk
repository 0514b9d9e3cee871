PYTHON ?= python3
SIM_CHECKS = $(PYTHON) scripts/sim_checks.py $(if $(CHECK_TIMEOUT),--timeout $(CHECK_TIMEOUT))

.PHONY: check-reset check-scan check-rate-switch

# the RTL always, and NETLIST as well when it is given
check-reset:
	$(SIM_CHECKS) reset $(if $(NETLIST),--netlist $(NETLIST))

# the placed database's netlist against the flow's chain listing, or SCAN_NETLIST instead
SCAN_ODB ?= $(PLACED_ODB)
SCAN_CHAINS ?= $(FLOW_REPORTS)/scan_chains.tsv

check-scan:
	$(SIM_CHECKS) scan --chains $(SCAN_CHAINS) $(if $(SCAN_NETLIST),--netlist $(SCAN_NETLIST),--odb $(SCAN_ODB))

# the synthesized netlist unless NETLIST names another
check-rate-switch:
	$(SIM_CHECKS) rate-switch --netlist $(or $(NETLIST),$(FLOW_RESULTS)/1_2_yosys.v)

# placed layout picture for the runs folder: cells blue, SLVT cells orange, macros green, keep-out red
PICTURE_ODB ?= $(PLACED_ODB)
placement-picture:
	mkdir -p build/picture
	PICTURE_ODB=$(PICTURE_ODB) PICTURE_BOXES=build/picture/boxes.txt openroad -python -no_init -no_splash -exit scripts/picture_boxes.py
	$(PYTHON_EXE) scripts/picture_draw.py build/picture/boxes.txt runs/layout.png
