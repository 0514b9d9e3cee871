# hand-off views
VIEWS_ODB ?= $(FINAL_RESULTS)/6_final.odb
VIEWS_GDS ?= $(FINAL_RESULTS)/6_final.gds
VIEWS_VARS ?= $(FLOW_OBJECTS)/vars.tcl
VIEWS_DIR ?= build/views
# placement writes estimated SPEF instead, for a trial on a database that is not routed yet
VIEWS_PARASITICS ?= extract
VIEWS_LOGS = $(VIEWS_DIR)/logs
VIEWS_CHECK_DIR = $(VIEWS_DIR)/check
VIEWS_OPENROAD = openroad -no_init -no_splash -threads 1 -exit

VIEWS_MODES = uhbr hbr shift
VIEWS_CORNERS = ss ff
VIEWS_LEF = $(VIEWS_DIR)/cerredo_dprx.lef
VIEWS_NETLIST = $(VIEWS_DIR)/cerredo_dprx.v
VIEWS_PG_NETLIST = $(VIEWS_DIR)/cerredo_dprx_pg.v
VIEWS_SDC = $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/cerredo_dprx_$(mode).sdc)
VIEWS_MODEL_SDC = $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/cerredo_dprx_$(mode)_no_driving_cell.sdc)
VIEWS_SPEF = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/cerredo_dprx_$(corner).spef)
VIEWS_LIBERTY = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/cerredo_dprx_$(mode)_$(corner).lib))
VIEWS_FILES = $(VIEWS_DIR)/cerredo_dprx.gds $(VIEWS_LEF) $(VIEWS_NETLIST) $(VIEWS_PG_NETLIST) \
  $(VIEWS_SDC) $(VIEWS_MODEL_SDC) $(VIEWS_SPEF) $(VIEWS_LIBERTY)

.PHONY: views views-check views-rerun

# Every view is written again on each call, so that none outlives the database it came from.
# Run make with -j2 to write two at once.
views: $(VIEWS_FILES)
	$(VIEWS_CHECK)

views-check:
	$(VIEWS_CHECK)

views-rerun:

$(VIEWS_DIR)/cerredo_dprx.gds: views-rerun
	@mkdir -p $(VIEWS_DIR)
	rm -f $@
	cp $(VIEWS_GDS) $@

$(VIEWS_LEF) $(VIEWS_NETLIST) $(VIEWS_PG_NETLIST) &: views-rerun
	@mkdir -p $(VIEWS_LOGS)
	rm -f $(VIEWS_LEF) $(VIEWS_NETLIST) $(VIEWS_PG_NETLIST)
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_LEF=$(VIEWS_LEF) VIEWS_NETLIST=$(VIEWS_NETLIST) VIEWS_PG_NETLIST=$(VIEWS_PG_NETLIST) \
	  $(VIEWS_OPENROAD) flow/cerredo_dprx/views.tcl > $(VIEWS_LOGS)/physical.log 2>&1 || \
	  { tail -5 $(VIEWS_LOGS)/physical.log; exit 1; }

$(VIEWS_SDC): $(VIEWS_DIR)/cerredo_dprx_%.sdc: constraints/%.sdc views-rerun
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# write_timing_model counts an input's driving cell into every arc, clock ports included, so the
# models are written from copies without set_driving_cell, and the top applies its own drivers.
$(VIEWS_MODEL_SDC): $(VIEWS_DIR)/cerredo_dprx_%_no_driving_cell.sdc: constraints/%.sdc views-rerun
	@mkdir -p $(VIEWS_DIR)
	awk '/^[[:space:]]*set_driving_cell/ { skip = 1 } skip { skip = /\\$$/; next } { print }' $< > $@
	! grep -n set_driving_cell $@

$(VIEWS_SPEF): $(VIEWS_DIR)/cerredo_dprx_%.spef: views-rerun
	@mkdir -p $(VIEWS_LOGS)
	rm -f $@
	VIEWS_VARS=$(VIEWS_VARS) VIEWS_ODB=$(VIEWS_ODB) VIEWS_CORNER=$* VIEWS_PARASITICS=$(VIEWS_PARASITICS) VIEWS_SPEF=$@ \
	  $(VIEWS_OPENROAD) flow/cerredo_dprx/views_parasitics.tcl > $(VIEWS_LOGS)/spef_$*.log 2>&1 || \
	  { tail -5 $(VIEWS_LOGS)/spef_$*.log; exit 1; }

# one session for each mode and corner, with only that corner's libraries loaded
$(VIEWS_LIBERTY): $(VIEWS_DIR)/cerredo_dprx_%.lib: $(VIEWS_MODEL_SDC) $(VIEWS_SPEF) views-rerun
	rm -f $@
	VIEWS_VARS=$(VIEWS_VARS) VIEWS_ODB=$(VIEWS_ODB) VIEWS_MODE=$(word 1,$(subst _, ,$*)) \
	  VIEWS_CORNER=$(word 2,$(subst _, ,$*)) VIEWS_LIBERTY=$@ \
	  VIEWS_SDC=$(VIEWS_DIR)/cerredo_dprx_$(word 1,$(subst _, ,$*))_no_driving_cell.sdc \
	  VIEWS_SPEF=$(VIEWS_DIR)/cerredo_dprx_$(word 2,$(subst _, ,$*)).spef \
	  $(VIEWS_OPENROAD) flow/cerredo_dprx/views_model.tcl > $(VIEWS_LOGS)/model_$*.log 2>&1 || \
	  { tail -5 $(VIEWS_LOGS)/model_$*.log; exit 1; }

# Each view must exist and read back: the abstract against the netlist with supplies in OpenROAD,
# the netlist in Yosys, and each model in OpenSTA, whose clock-to-trigger arc must be faster at FF.
# Each model must also time a few port paths as the netlist and SPEF do.
define VIEWS_CHECK
@for view in $(VIEWS_FILES); do \
  [ -s $$view ] || { echo "views: $$view is missing or empty"; exit 1; }; \
done
@mkdir -p $(VIEWS_CHECK_DIR)
rm -f $(VIEWS_CHECK_DIR)/*
VIEWS_VARS=$(VIEWS_VARS) VIEWS_LEF=$(VIEWS_LEF) VIEWS_PG_NETLIST=$(VIEWS_PG_NETLIST) \
  $(VIEWS_OPENROAD) flow/cerredo_dprx/views_check.tcl > $(VIEWS_CHECK_DIR)/abstract.log 2>&1 || \
  { grep -e "^views:" -e "ERROR" -e "^Error" $(VIEWS_CHECK_DIR)/abstract.log; exit 1; }
@grep "^views:" $(VIEWS_CHECK_DIR)/abstract.log
VIEWS_VARS=$(VIEWS_VARS) VIEWS_NETLIST=$(VIEWS_NETLIST) \
  yosys -q -l $(VIEWS_CHECK_DIR)/netlist.log -c flow/cerredo_dprx/views_netlist_check.tcl || \
  { grep ERROR $(VIEWS_CHECK_DIR)/netlist.log; exit 1; }
@grep -m 1 -i "cells$$" $(VIEWS_CHECK_DIR)/netlist.log
@for liberty in $(VIEWS_LIBERTY); do \
  name=$$(basename $$liberty .lib); \
  mode=$$(echo $$name | cut -d_ -f3); \
  corner=$$(echo $$name | cut -d_ -f4); \
  VIEWS_MODE=$$mode VIEWS_CORNER=$$corner VIEWS_LIBERTY=$$liberty VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR) \
    sta -no_init -no_splash -exit flow/cerredo_dprx/views_liberty_check.tcl > $(VIEWS_CHECK_DIR)/$$name.log 2>&1 || \
    { tail -5 $(VIEWS_CHECK_DIR)/$$name.log; exit 1; }; \
done
@echo "views: clock to err_trigger, rise and fall in ps, and arc sets"
@column -t $(VIEWS_CHECK_DIR)/arcs.tsv
@awk -F '\t' '{ rise[$$1, $$2] = $$4 } \
  END { for (key in rise) { split(key, part, SUBSEP); \
    if (part[2] == "ff" && !(rise[key] < rise[part[1], "ss"])) { print "views: " part[1] " ff arc is not faster than ss"; failed = 1 } } \
    exit failed }' $(VIEWS_CHECK_DIR)/arcs.tsv
@failed=0; \
for liberty in $(VIEWS_LIBERTY); do \
  name=$$(basename $$liberty .lib); \
  mode=$$(echo $$name | cut -d_ -f3); \
  corner=$$(echo $$name | cut -d_ -f4); \
  VIEWS_VARS=$(VIEWS_VARS) VIEWS_MODE=$$mode VIEWS_CORNER=$$corner VIEWS_LIBERTY=$$liberty \
    VIEWS_NETLIST=$(VIEWS_NETLIST) VIEWS_SPEF=$(VIEWS_DIR)/cerredo_dprx_$$corner.spef \
    VIEWS_SDC=$(VIEWS_DIR)/cerredo_dprx_$${mode}_no_driving_cell.sdc VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR) \
    sta -no_init -no_splash -exit flow/cerredo_dprx/views_compare.tcl > $(VIEWS_CHECK_DIR)/compare_$$name.log 2>&1 || \
    { grep "^views:" $(VIEWS_CHECK_DIR)/compare_$$name.log || tail -5 $(VIEWS_CHECK_DIR)/compare_$$name.log; failed=1; }; \
done; \
echo "views: database against model, figures and difference in ps"; \
column -t $(VIEWS_CHECK_DIR)/compare.tsv; \
exit $$failed
endef
