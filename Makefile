SIGNOFF_CONFIG := signoff/cerredo_dprx.toml
PYTHON ?= python3

.PHONY: ci lint cases bench mutants early check signoff clean

include flow/flow.mk

ci: lint bench ci-place early check-floorplan

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM --top-module cerredo_dprx $(shell $(PYTHON) scripts/rtl_files.py) rtl/models/*.sv

cases:
	$(PYTHON) tests/gen_cases.py

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff-bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff-mutants

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) --out build/signoff-early

clean:
	rm -rf build/*
