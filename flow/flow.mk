PYTHON ?= python3

FLOW_CONFIG = $(CURDIR)/flow/cerredo_dprx/config.mk
FLOW_WORK = $(CURDIR)/build/flow
FLOW_RUN = base
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/cerredo_dprx/$(FLOW_RUN)
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/cerredo_dprx/$(FLOW_RUN)
FLOW_OBJECTS = $(FLOW_WORK)/objects/asap7/cerredo_dprx/$(FLOW_RUN)
FLOW_THREADS = 12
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

# ORFS goes by file dates and tracks neither its hook scripts nor its own settings. Each stage
# therefore has a content stamp over its inputs (scripts/flow_stamp.py): where it is unchanged, the
# stage's results are dated now, so that a fresh checkout reuses them; where it changed, the
# stage's results and those of every later stage are removed, and ORFS runs them again.
FLOW_BLOCK = flow/cerredo_dprx
FLOW_STAMP = $(PYTHON) scripts/flow_stamp.py $(FLOW_RESULTS) \
  --setting 'DONT_USE_CELLS=$(strip $(FLOW_DONT_USE))' \
  --stage synth 1_ $(shell $(PYTHON) scripts/rtl_files.py) constraints/flow.sdc constraints/uhbr.sdc $(FLOW_BLOCK)/config.mk \
  --stage floorplan 2_ $(addprefix $(FLOW_BLOCK)/,floorplan.tcl scan.tcl scan_swap.tcl pdn.tcl) \
  --stage place 3_ $(addprefix $(FLOW_BLOCK)/,place.tcl scan.tcl) \
  --stage cts 4_ $(addprefix $(FLOW_BLOCK)/,cts_pre.tcl cts_post.tcl) \
  --stage route 5_ $(addprefix $(FLOW_BLOCK)/,route.mk grt_pre.tcl) \
  --stage final 6_ $(FLOW_BLOCK)/final_pre.tcl

.PHONY: flow-stamp flow-adopt synth floorplan place ci-place check-floorplan cts clock-report stage-timing route final gds layout eco eco-rounds picture flow-clean

# ORFS copies the SDC only when it runs Yosys, so a changed SDC replaces that copy here, which
# makes ORFS read it again from the synthesized netlist on.
flow-stamp:
	@$(FLOW_STAMP)

# the present results as made from the present inputs, for results made before the stamps
flow-adopt:
	@$(FLOW_STAMP) --adopt

synth: flow-stamp
	[ ! -f $(FLOW_RESULTS)/1_2_yosys.sdc ] || cmp -s constraints/flow.sdc $(FLOW_RESULTS)/1_2_yosys.sdc || \
	  cp constraints/flow.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

# each mode's timing is read again only when the placed database or a constraint is newer than
# the report, since CI reaches this target more than once.
FLOW_TIMING = $(FLOW_REPORTS)/3_3_mode_timing.txt

place: floorplan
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

# insertion and skew over every link register and SRAM clock pin, and the port register window,
# in each functional mode at both corners on the clock tree database, with placement parasitics.
# It is the own clock check of scripts/timing.mk, run on the stage that built the tree.
clock-report:
	$(MAKE) --no-print-directory check-clock-tree TIMING_ODB=$(FLOW_RESULTS)/4_cts.odb SPEF=

# slack of a stage's database in every mode at both corners, with propagated clocks
STAGE = 4_cts
STAGE_TIMING = $(FLOW_REPORTS)/$(STAGE)_mode_timing.txt

stage-timing:
	rm -f $(STAGE_TIMING)
	for mode in uhbr hbr shift; do \
	  for corner in slow fast; do \
	    FLOW_CLOCK_TREE=1 FLOW_MODE=$$mode FLOW_CORNER=$$corner FLOW_VARS=$(FLOW_OBJECTS)/vars.tcl \
	      FLOW_ODB=$(FLOW_RESULTS)/$(STAGE).odb FLOW_REPORT=$(STAGE_TIMING) \
	      $(FLOW_OPENROAD) flow/cerredo_dprx/mode_timing.tcl || exit 1; \
	  done; \
	done
	cat $(STAGE_TIMING)

route: cts
	$(ORFS) route

final: route
	$(ORFS) $(FLOW_WORK)/logs/asap7/cerredo_dprx/$(FLOW_RUN)/6_report.log $(FLOW_RESULTS)/6_final.sdc

gds: final
	$(ORFS) gds

layout: gds

# layout picture for the run records, drawn by KLayout's own Python from the final DEF
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
PICTURE_DEF = $(FINAL_RESULTS)/6_final.def
PICTURE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeregfile_128x64.lef)

picture:
	$(KLAYOUT_PYTHON) flow/cerredo_dprx/layout_picture.py --def $(PICTURE_DEF) --lef $(PICTURE_LEFS) \
	  --out runs/layout.png

# ECO rounds on the routed layout, one mode and one kind of repair a session. The first rounds
# place their changes and give the touched nets new global routes, and their nets are routed in
# detail once after the last of them. Each closing round then times the routed database, repairs
# only on a negative slack or a pin over its slew or capacitance limit, up to the flow's margins,
# and routes what it changed in the same session, so the database that it timed is the one that the
# final report, the GDS and sign-off read.
ECO_RUN = $(FLOW_RUN)_eco
ECO_RESULTS = $(FLOW_WORK)/results/asap7/cerredo_dprx/$(ECO_RUN)
ECO_ROUNDS = uhbr:window uhbr:ports hbr:setup uhbr:hold hbr:hold shift:balance shift:hold
ECO_CLOSE = uhbr:setup hbr:setup uhbr:hold hbr:hold shift:hold
ORFS_ECO = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) \
  WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(ECO_RUN) NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS='$(strip $(FLOW_DONT_USE))'
ECO_SESSION = FLOW_VARS=$(FLOW_OBJECTS)/vars.tcl $(FLOW_OPENROAD)

# the database that is signed off and handed over: the layout after its ECO rounds
FINAL_RESULTS = $(ECO_RESULTS)

# eco builds the layout first; eco-rounds runs the rounds on the routed database as it stands
eco: layout
	$(MAKE) --no-print-directory eco-rounds

# ECO_FROM=n starts again from round n + 1 on the rounds' own results, which are kept
ECO_FROM = 0

eco-rounds:
	if [ $(ECO_FROM) = 0 ]; then \
	  rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS) && \
	  cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc $(FLOW_RESULTS)/4_cts.sdc \
	    $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/ && \
	  cp $(FLOW_RESULTS)/5_route.odb $(ECO_RESULTS)/eco_0.odb; \
	else \
	  rm -f $(ECO_RESULTS)/eco_routed_* $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/6_*; \
	fi
	set -o pipefail; round=0; \
	for step in $(ECO_ROUNDS); do \
	  if [ $$round -lt $(ECO_FROM) ]; then round=$$((round + 1)); continue; fi; \
	  FLOW_ECO_MODE=$${step%%:*} FLOW_ECO_REPAIR=$${step##*:} \
	    FLOW_ECO_IN=$(ECO_RESULTS)/eco_$$round.odb FLOW_ECO_OUT=$(ECO_RESULTS)/eco_$$((round + 1)).odb \
	    $(ECO_SESSION) flow/cerredo_dprx/eco.tcl 2>&1 | tee $(ECO_RESULTS)/eco_$$((round + 1)).log || exit 1; \
	  round=$$((round + 1)); \
	done; \
	FLOW_ECO_IN=$(ECO_RESULTS)/eco_$$round.odb FLOW_ECO_OUT=$(ECO_RESULTS)/eco_routed_0.odb \
	  $(ECO_SESSION) flow/cerredo_dprx/eco_route.tcl 2>&1 | tee $(ECO_RESULTS)/eco_route.log || exit 1; \
	round=0; \
	for step in $(ECO_CLOSE); do \
	  FLOW_ECO_MODE=$${step%%:*} FLOW_ECO_REPAIR=$${step##*:} FLOW_ECO_ROUTE=1 \
	    FLOW_ECO_IN=$(ECO_RESULTS)/eco_routed_$$round.odb FLOW_ECO_OUT=$(ECO_RESULTS)/eco_routed_$$((round + 1)).odb \
	    $(ECO_SESSION) flow/cerredo_dprx/eco.tcl 2>&1 | tee $(ECO_RESULTS)/eco_routed_$$((round + 1)).log || exit 1; \
	  round=$$((round + 1)); \
	done; \
	cp $(ECO_RESULTS)/eco_routed_$$round.odb $(ECO_RESULTS)/5_route.odb
	$(ORFS_ECO) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

flow-clean:
	rm -rf $(FLOW_WORK)
