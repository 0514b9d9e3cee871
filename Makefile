SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/cerredo_dprx.toml
PYTHON ?= python3

.PHONY: ci lint cases bench mutants early signoff clean

include flow/flow.mk
include scripts/checks.mk
include scripts/timing.mk
include flow/views.mk
include eco/trigger/eco.mk

ci: lint bench trigger-bench ci-place early check-floorplan

# elaboration of the whole block against the kit cells and macros it instantiates
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LINT_LIBS := $(LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeregfile_128x64.lib

lint:
	mkdir -p build/lint
	yosys -q -l build/lint/yosys.log -p "read_liberty -lib $(LINT_LIBS); read_slang $(shell $(PYTHON) scripts/rtl_files.py); hierarchy -check -top cerredo_dprx"

cases:
	$(PYTHON) tests/gen_cases.py

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff-mutants

early:
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) --out build/signoff-early

clean:
	rm -rf build/*

# every result from a clean checkout: the 1.0 layout and its ECO rounds, its hand-off views, its
# sign-off run and the project's own checks, and beside those the 1.1 ECO on the 1.0 database with
# its views, sign-off run and own checks
SIGNOFF_JOBS = 8

.PHONY: signoff-base signoff-trigger

# The 1.0 database is built first, then the two releases' views, sign-off runs and own checks run
# side by side as two makes of their own, each with its log in build/. No make here runs with -j:
# ORFS under a job server starts a stage's SDC before the step that writes it ("No rule to make
# target 2_1_floorplan.sdc" on the first clean run of make -j2).
signoff:
	$(MAKE) --no-print-directory eco
	status=0; \
	$(MAKE) --no-print-directory signoff-base BASE_FROM= > build/signoff-base.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory signoff-trigger TRIGGER_BASE=trigger-eco > build/signoff-trigger.log 2>&1 & trigger=$$!; \
	for part in base trigger; do \
	  if wait $${!part}; then echo "== build/signoff-$$part.log: passed"; else echo "== build/signoff-$$part.log: FAILED"; status=1; fi; \
	  tail -n 40 build/signoff-$$part.log; \
	done; \
	exit $$status

# The sign-off run and the own checks of one design run side by side, each with its log in its
# steps folder. Each runs even when another fails, and the target fails if any did. The gating
# table goes to a copy of its document in the steps folder, so that the checkout stays as committed
# while sign-off reads it.
define SIGNOFF_STEPS
rm -rf $(STEPS) && mkdir -p $(STEPS)
cp doc/clock_checks.rst $(STEPS)/clock_checks.rst
status=0; \
signoff run $(CONFIG) $(SIGNOFF_ARGS) --record -j $(SIGNOFF_JOBS) > $(STEPS)/signoff.log 2>&1 & sign=$$!; \
$(MAKE) --no-print-directory check-reset NETLIST=$(CHECK_NETLIST) $(CHECK_VARS) > $(STEPS)/reset.log 2>&1 & reset=$$!; \
$(MAKE) --no-print-directory check-scan SCAN_ODB=$(CHECK_ODB) SCAN_CHAINS=$(CHECK_CHAINS) $(CHECK_VARS) > $(STEPS)/scan.log 2>&1 & scan=$$!; \
$(MAKE) --no-print-directory check-rate-switch NETLIST=$(CHECK_NETLIST) SDF_ODB=$(CHECK_ODB) \
  SDF_SPEF=$(basename $(CHECK_ODB)).spef SDF_SDC=$(basename $(CHECK_ODB)).sdc $(CHECK_VARS) > $(STEPS)/rate_switch.log 2>&1 & rate=$$!; \
$(MAKE) --no-print-directory -k -j3 timing-checks TIMING_ODB=$(CHECK_ODB) SPEF=$(CHECK_SPEF) \
  GATING_DOC=$(STEPS)/clock_checks.rst $(CHECK_VARS) > $(STEPS)/timing.log 2>&1 & timing=$$!; \
for step in sign:signoff reset:reset scan:scan rate:rate_switch timing:timing; do \
  name=$${step%%:*}; log=$(STEPS)/$${step##*:}.log; \
  if wait $${!name}; then echo "== $$log: passed"; else echo "== $$log: FAILED"; status=1; fi; \
  tail -n 25 $$log; \
done; \
exit $$status
endef

signoff-base: STEPS = build/signoff-steps
signoff-base: CONFIG = $(SIGNOFF_CONFIG)
signoff-base: SIGNOFF_ARGS = -D run=$(ECO_RUN)
signoff-base: CHECK_NETLIST = $(VIEWS_NETLIST)
signoff-base: CHECK_ODB = $(FINAL_RESULTS)/6_final.odb
signoff-base: CHECK_CHAINS = $(FLOW_REPORTS)/scan_chains.tsv
signoff-base: CHECK_SPEF = $(VIEWS_DIR)/cerredo_dprx_ss.spef
signoff-base: CHECK_VARS =
# BASE_FROM= takes the 1.0 database as it stands instead of building it
BASE_FROM = eco
signoff-base: $(BASE_FROM)
	$(MAKE) --no-print-directory views
	$(SIGNOFF_STEPS)

signoff-trigger: STEPS = $(TRIGGER_STEPS)
signoff-trigger: CONFIG = $(TRIGGER_CONFIG)
signoff-trigger: SIGNOFF_ARGS =
signoff-trigger: CHECK_NETLIST = $(TRIGGER_VIEWS)/cerredo_dprx.v
signoff-trigger: CHECK_ODB = $(TRIGGER_RESULTS)/6_final.odb
signoff-trigger: CHECK_CHAINS = $(TRIGGER_REPORTS)/scan_chains.tsv
signoff-trigger: CHECK_SPEF = $(TRIGGER_VIEWS)/cerredo_dprx_ss.spef
signoff-trigger: CHECK_VARS = CHECK_SOURCES=$(TRIGGER_COPY) CHECK_WORK=build/checks-trigger \
  RATE_SWITCH_DIR=build/checks-trigger/rate_switch TIMING_DIR=build/timing/$(TRIGGER_RUN)
# TRIGGER_BASE=trigger-eco takes the 1.0 database as it stands instead of building it
TRIGGER_BASE = trigger

signoff-trigger: $(TRIGGER_BASE)
	$(MAKE) --no-print-directory trigger-views
	$(SIGNOFF_STEPS)
