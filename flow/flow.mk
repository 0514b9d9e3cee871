PYTHON ?= python3

FLOW_CONFIG = $(CURDIR)/flow/cerredo_dprx/config.mk
FLOW_WORK = $(CURDIR)/build/flow
FLOW_RUN = base
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/cerredo_dprx/$(FLOW_RUN)
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/cerredo_dprx/$(FLOW_RUN)
FLOW_OBJECTS = $(FLOW_WORK)/objects/asap7/cerredo_dprx/$(FLOW_RUN)
FLOW_THREADS = 8
PLACED_ODB = $(FLOW_RESULTS)/3_3_place_gp.odb

# the platform writes DONT_USE_CELLS over a design's own value, so the list goes on make's command
# line. It keeps the platform's bar on the weak xp cells but frees the HB delay cells, the scan
# flops and the clock gates, and it bars DFFHQx4 and DFFLQx4, which have no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp33_ASAP7* *xp25_ASAP7* *xp5_ASAP7* *xp75_ASAP7* *xp2_ASAP7* \
  INVxp67_ASAP7* NAND2xp67_ASAP7* NOR2xp67_ASAP7* AOI31xp67_ASAP7* OAI31xp67_ASAP7* \
  DFFHQx4_ASAP7* DFFLQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) \
  WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_RUN) NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS='$(strip $(FLOW_DONT_USE))'

FLOW_OPENROAD = openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit

# ORFS tracks neither its hook scripts nor its own settings, so a stage database older than any of
# them is removed, and ORFS rebuilds that stage and those after it.
FLOW_REFRESH = for file in $(2); do [ ! -f $(1) ] || [ ! $$file -nt $(1) ] || rm -f $(1); done

.PHONY: synth floorplan place ci-place check-floorplan cts flow-clean

# ORFS copies the SDC only when it runs Yosys, so a changed SDC replaces that copy here, which
# makes ORFS read it again from the synthesized netlist on.
synth:
	$(call FLOW_REFRESH,$(FLOW_RESULTS)/1_synth.odb,flow/cerredo_dprx/config.mk)
	[ ! -f $(FLOW_RESULTS)/1_2_yosys.sdc ] || cmp -s constraints/uhbr.sdc $(FLOW_RESULTS)/1_2_yosys.sdc || \
	  cp constraints/uhbr.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) synth

floorplan: synth
	$(call FLOW_REFRESH,$(FLOW_RESULTS)/2_1_floorplan.odb,flow/cerredo_dprx/floorplan.tcl flow/cerredo_dprx/scan.tcl flow/cerredo_dprx/scan_swap.tcl)
	$(call FLOW_REFRESH,$(FLOW_RESULTS)/2_4_floorplan_pdn.odb,flow/cerredo_dprx/pdn.tcl)
	$(ORFS) floorplan

# each mode's timing is read again only when the placed database or a constraint is newer than
# the report, since CI reaches this target more than once.
FLOW_TIMING = $(FLOW_REPORTS)/3_3_mode_timing.txt

place: floorplan
	$(call FLOW_REFRESH,$(PLACED_ODB),flow/cerredo_dprx/place.tcl flow/cerredo_dprx/scan.tcl)
	$(ORFS) 3_3_place_gp
	PRESERVE_PATHS=1 $(ORFS) vars
	if [ ! -f $(FLOW_TIMING) ] || [ -n "$$(find $(PLACED_ODB) constraints flow/cerredo_dprx -newer $(FLOW_TIMING))" ]; then \
	  rm -f $(FLOW_TIMING); \
	  for mode in uhbr hbr shift; do \
	    FLOW_MODE=$$mode FLOW_VARS=$(FLOW_OBJECTS)/vars.tcl FLOW_ODB=$(PLACED_ODB) FLOW_REPORT=$(FLOW_TIMING) \
	      $(FLOW_OPENROAD) flow/cerredo_dprx/mode_timing.tcl || exit 1; \
	  done; \
	fi
	cat $(FLOW_TIMING)

ci-place: place
	! grep -v "setup WNS" $(FLOW_TIMING)
	FLOW_ODB=$(PLACED_ODB) FLOW_REPORT=$(FLOW_REPORTS)/3_3_place_checks.txt \
	  $(FLOW_OPENROAD) flow/cerredo_dprx/place_checks.tcl

check-floorplan: place
	$(PYTHON) scripts/check_floorplan.py --odb $(PLACED_ODB) --vars $(FLOW_OBJECTS)/vars.sh \
	  --floorplan $(FLOW_REPORTS)/floorplan.json --chains $(FLOW_REPORTS)/scan_chains.tsv

cts: place
	$(ORFS) cts

flow-clean:
	rm -rf $(FLOW_WORK)
