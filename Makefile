SIGNOFF_CONFIG := signoff/cerredo_dprx.toml
PYTHON ?= python3

.PHONY: ci lint cases bench mutants early check signoff clean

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
