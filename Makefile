# ==============================================================================
# Makefile
# Tests, implementation and hand-off views of adonara_fed
# ==============================================================================

SHELL        := /bin/bash
PYTHON       ?= python3
SIGNOFF      ?= signoff
CONFIG       := signoff/adonara_fed.toml
JOBS         ?= 8

.PHONY: ci model-test cases cases-check lanes bench bench-only early signoff clean

# ------------------------------------------------------------------------------
# Verification
# ------------------------------------------------------------------------------

model-test:
	$(PYTHON) -m unittest discover -s model -v

cases:
	$(PYTHON) model/gen_cases.py

# generated cases must equal what the committed generator writes
cases-check:
	rm -rf build/cases_check
	$(PYTHON) model/gen_cases.py --out build/cases_check
	diff -r tests/cases build/cases_check --exclude=README.rst

lanes:
	$(PYTHON) tests/lanes/run.py

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/bench

bench-only:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff/bench_only

# ------------------------------------------------------------------------------
# Implementation
# ------------------------------------------------------------------------------

-include flow/flow.mk

early: place
	$(SIGNOFF) run $(CONFIG) --early build/adonara_fed/7_place.odb -j $(JOBS) --out build/signoff/early

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

ci: model-test cases-check lanes bench place check-floorplan vt-report early

clean:
	rm -rf build/*
