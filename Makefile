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

# every result from a clean checkout: layout and its ECO rounds, hand-off views, the sign-off run on
# the ECO database and the project's own checks. The sign-off run and the own checks run side by
# side, each with its log in build/signoff-steps; each runs even when another fails, and the target
# fails if any did. The gating table goes to a copy of its document under build/, so that the
# checkout stays as committed while sign-off reads it.
SIGNOFF_STEPS = build/signoff-steps
SIGNOFF_JOBS = 8

signoff: eco views
	rm -rf $(SIGNOFF_STEPS) && mkdir -p $(SIGNOFF_STEPS)
	cp doc/clock_checks.rst $(SIGNOFF_STEPS)/clock_checks.rst
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -D run=$(ECO_RUN) --record -j $(SIGNOFF_JOBS) > $(SIGNOFF_STEPS)/signoff.log 2>&1 & sign=$$!; \
	$(MAKE) --no-print-directory check-reset NETLIST=$(VIEWS_NETLIST) > $(SIGNOFF_STEPS)/reset.log 2>&1 & reset=$$!; \
	$(MAKE) --no-print-directory check-scan SCAN_ODB=$(FINAL_RESULTS)/6_final.odb > $(SIGNOFF_STEPS)/scan.log 2>&1 & scan=$$!; \
	$(MAKE) --no-print-directory check-rate-switch NETLIST=$(VIEWS_NETLIST) > $(SIGNOFF_STEPS)/rate_switch.log 2>&1 & rate=$$!; \
	$(MAKE) --no-print-directory -k -j3 timing-checks SPEF=$(VIEWS_DIR)/cerredo_dprx_ss.spef \
	  GATING_DOC=$(SIGNOFF_STEPS)/clock_checks.rst > $(SIGNOFF_STEPS)/timing.log 2>&1 & timing=$$!; \
	for step in sign:signoff reset:reset scan:scan rate:rate_switch timing:timing; do \
	  name=$${step%%:*}; log=$(SIGNOFF_STEPS)/$${step##*:}.log; \
	  if wait $${!name}; then echo "== $$log: passed"; else echo "== $$log: FAILED"; status=1; fi; \
	  tail -n 25 $$log; \
	done; \
	exit $$status
