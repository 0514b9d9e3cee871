# Release 1.1: TRIGGER_MASK bit 2 as a functional ECO on the routed 1.0 database. The released
# sources stay as they are; the patches below are applied to a copy under build/, which is what is
# resynthesized for equivalence and what the ECO's bench, coverage and mutants run.
TRIGGER_COPY = build/eco/trigger
TRIGGER_PATCHES = eco/trigger/rtl.patch eco/trigger/bench.patch
TRIGGER_CONFIG = signoff/cerredo_dprx-trigger.toml
TRIGGER_RUN = trigger
TRIGGER_RESULTS = $(FLOW_WORK)/results/asap7/cerredo_dprx/$(TRIGGER_RUN)
TRIGGER_REPORTS = $(FLOW_WORK)/reports/asap7/cerredo_dprx/$(TRIGGER_RUN)
TRIGGER_SYNTH_RUN = trigger_synth
TRIGGER_START = $(ECO_RESULTS)/6_final.odb
TRIGGER_VIEWS = build/views-trigger
TRIGGER_STEPS = build/signoff-trigger-steps

ORFS_TRIGGER = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) \
  WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(strip $(FLOW_DONT_USE))'
TRIGGER_SESSION = FLOW_VARS=$(FLOW_OBJECTS)/vars.tcl TRIGGER_IN=$(TRIGGER_START) \
  TRIGGER_PLACED=$(TRIGGER_RESULTS)/eco_placed.odb TRIGGER_DEF=$(TRIGGER_RESULTS)/eco_placed.def \
  TRIGGER_NETS=$(TRIGGER_REPORTS)/nets.txt TRIGGER_ROUTE_NETS=$(TRIGGER_REPORTS)/route_nets.txt \
  TRIGGER_EDITED=$(TRIGGER_RESULTS)/eco_edited.odb \
  TRIGGER_CELLS=$(TRIGGER_REPORTS)/cells.txt TRIGGER_FILLERS=$(TRIGGER_REPORTS)/fillers.txt \
  TRIGGER_CHAINS_IN=$(FLOW_REPORTS)/scan_chains.tsv TRIGGER_CHAINS=$(TRIGGER_REPORTS)/scan_chains.tsv \
  TRIGGER_GRT_PRE=$(FLOW_BLOCK)/grt_pre.tcl TRIGGER_DRC=$(TRIGGER_REPORTS)/route_drc.rpt \
  TRIGGER_ROUTED_DEF=$(TRIGGER_RESULTS)/eco_routed.def TRIGGER_ROUTED=$(TRIGGER_RESULTS)/5_route.odb \
  TRIGGER_KEEPOUT=$(TRIGGER_REPORTS)/keepouts.txt TRIGGER_OPEN=$(TRIGGER_REPORTS)/open.txt \
  TRIGGER_THREADS=$(FLOW_THREADS) TRIGGER_ROUND_NETS=$(TRIGGER_REPORTS)/round_nets.txt \
  TRIGGER_ROUND_DEF=$(TRIGGER_RESULTS)/round.def TRIGGER_ROUND_IN=$(TRIGGER_RESULTS)/round.odb

.PHONY: eco-copy trigger-bench trigger-synth trigger trigger-eco trigger-views

eco-copy:
	$(PYTHON) eco/copy.py --out $(TRIGGER_COPY) $(TRIGGER_PATCHES)

# the patched copy's design description and bench, as CI runs them
trigger-bench: eco-copy
	signoff run $(TRIGGER_CONFIG) --only lock,design,bench --out build/signoff-trigger-bench

# the patched RTL through the flow's own synthesis, for the equivalence check
trigger-synth: eco-copy
	rm -rf $(FLOW_WORK)/results/asap7/cerredo_dprx/$(TRIGGER_SYNTH_RUN)
	$(ORFS_TRIGGER) FLOW_VARIANT=$(TRIGGER_SYNTH_RUN) \
	  VERILOG_FILES="$$(sed 's|^|$(CURDIR)/|' $(TRIGGER_COPY)/rtl_files.txt | tr '\n' ' ')" \
	  synth

# the ECO on the 1.0 database as make eco leaves it: trigger builds that first, trigger-eco takes it
# as it stands
trigger: eco
	$(MAKE) --no-print-directory trigger-eco

# edit and placement, the route of the touched nets in a session of their own with every other net
# held as fixed metal, the splice of those routes into the placed database and the check of the
# result; then rounds that route again only the nets in violations, on the last round's result,
# until the check finds nothing; then the flow's final report and GDS
TRIGGER_ROUNDS = 1 2 3 4 5 6
trigger-eco: trigger-synth
	rm -rf $(TRIGGER_RESULTS) $(TRIGGER_REPORTS) && mkdir -p $(TRIGGER_RESULTS) $(TRIGGER_REPORTS)
	cp $(ECO_RESULTS)/1_2_yosys.sdc $(ECO_RESULTS)/4_cts.sdc $(ECO_RESULTS)/5_route.sdc $(TRIGGER_RESULTS)/
	set -o pipefail; $(TRIGGER_SESSION) $(FLOW_OPENROAD) eco/trigger/trigger.tcl 2>&1 | tee $(TRIGGER_REPORTS)/trigger.log
	set -o pipefail; source $(FLOW_OBJECTS)/vars.sh && $(TRIGGER_SESSION) \
	  openroad -python -no_init -no_splash -exit eco/trigger/place.py 2>&1 | tee $(TRIGGER_REPORTS)/place.log
	cp $(TRIGGER_REPORTS)/nets.txt $(TRIGGER_REPORTS)/route_nets.txt
	cp $(TRIGGER_REPORTS)/nets.txt $(TRIGGER_REPORTS)/round_nets.txt
	cp $(TRIGGER_RESULTS)/eco_placed.def $(TRIGGER_RESULTS)/round.def
	cp $(TRIGGER_RESULTS)/eco_placed.odb $(TRIGGER_RESULTS)/round.odb
	set -o pipefail; source $(FLOW_OBJECTS)/vars.sh; \
	for round in $(TRIGGER_ROUNDS); do \
	  cp $(TRIGGER_REPORTS)/round_nets.txt $(TRIGGER_REPORTS)/round_nets_$$round.txt; \
	  $(TRIGGER_SESSION) openroad -python -no_init -no_splash -exit eco/trigger/hold_wires.py 2>&1 | \
	    tee $(TRIGGER_REPORTS)/route_$$round.log || exit 1; \
	  cp $(TRIGGER_REPORTS)/route_drc.rpt $(TRIGGER_REPORTS)/route_drc_$$round.rpt; \
	  $(TRIGGER_SESSION) openroad -python -no_init -no_splash -exit eco/trigger/splice.py 2>&1 | \
	    tee $(TRIGGER_REPORTS)/splice_$$round.log || exit 1; \
	  TRIGGER_CHECK=$(TRIGGER_REPORTS)/check_$$round.rpt TRIGGER_NEIGHBOURS=$(TRIGGER_REPORTS)/neighbours_$$round.txt \
	    $(TRIGGER_SESSION) openroad -python -no_init -no_splash -exit eco/trigger/check_routes.py 2>&1 | \
	    tee $(TRIGGER_REPORTS)/check_$$round.log || exit 1; \
	  [ "$$(cat $(TRIGGER_REPORTS)/open.txt)" != 0 ] || exit 0; \
	  cat $(TRIGGER_REPORTS)/neighbours_$$round.txt >> $(TRIGGER_REPORTS)/route_nets.txt; \
	  cp $(TRIGGER_RESULTS)/5_route.odb $(TRIGGER_RESULTS)/round.odb; \
	done; \
	echo "trigger: the routed nets still break rules after the last round"; exit 1
	$(ORFS_TRIGGER) FLOW_VARIANT=$(TRIGGER_RUN) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# hand-off views of the ECO database, written and read back as those of 1.0
trigger-views:
	$(MAKE) --no-print-directory views VIEWS_ODB=$(TRIGGER_RESULTS)/6_final.odb VIEWS_GDS=$(TRIGGER_RESULTS)/6_final.gds \
	  VIEWS_DIR=$(TRIGGER_VIEWS)
