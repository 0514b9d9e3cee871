SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/cerredo_dprx.toml
PYTHON ?= python3

.PHONY: ci lint cases bench mutants early signoff clean

include flow/flow.mk
include scripts/checks.mk
include scripts/timing.mk
include flow/views.mk

ci: lint bench ci-place early check-floorplan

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

# every result from a clean checkout: the layout and its ECO rounds, the hand-off views, the
# sign-off run and the project's own checks
SIGNOFF_JOBS = 8

# No make here runs with -j: ORFS under a job server starts a stage's SDC before the step that
# writes it ("No rule to make target 2_1_floorplan.sdc" on the first clean run of make -j2).
STEPS = build/signoff-steps
CHECK_NETLIST = $(VIEWS_NETLIST)
CHECK_ODB = $(FINAL_RESULTS)/6_final.odb

# The sign-off run and the own checks run side by side, each with its log in the steps folder.
# Each runs even when another fails, and the target fails if any did. The gating table goes to a
# copy of its document in the steps folder, so that the checkout stays as committed while sign-off
# reads it.
signoff: eco
	$(MAKE) --no-print-directory views
	rm -rf $(STEPS) && mkdir -p $(STEPS)
	cp doc/clock_checks.rst $(STEPS)/clock_checks.rst
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -D run=$(ECO_RUN) --record -j $(SIGNOFF_JOBS) > $(STEPS)/signoff.log 2>&1 & sign=$$!; \
	$(MAKE) --no-print-directory check-reset NETLIST=$(CHECK_NETLIST) > $(STEPS)/reset.log 2>&1 & reset=$$!; \
	$(MAKE) --no-print-directory check-scan SCAN_ODB=$(CHECK_ODB) SCAN_CHAINS=$(FLOW_REPORTS)/scan_chains.tsv > $(STEPS)/scan.log 2>&1 & scan=$$!; \
	$(MAKE) --no-print-directory check-rate-switch NETLIST=$(CHECK_NETLIST) SDF_ODB=$(CHECK_ODB) \
	  SDF_SPEF=$(basename $(CHECK_ODB)).spef SDF_SDC=$(basename $(CHECK_ODB)).sdc > $(STEPS)/rate_switch.log 2>&1 & rate=$$!; \
	$(MAKE) --no-print-directory -k -j3 timing-checks TIMING_ODB=$(CHECK_ODB) SPEF=$(VIEWS_DIR)/cerredo_dprx_ss.spef \
	  GATING_DOC=$(STEPS)/clock_checks.rst > $(STEPS)/timing.log 2>&1 & timing=$$!; \
	for step in sign:signoff reset:reset scan:scan rate:rate_switch timing:timing; do \
	  name=$${step%%:*}; log=$(STEPS)/$${step##*:}.log; \
	  if wait $${!name}; then echo "== $$log: passed"; else echo "== $$log: FAILED"; status=1; fi; \
	  tail -n 25 $$log; \
	done; \
	exit $$status
