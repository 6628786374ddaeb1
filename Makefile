# ============================================================================
# Makefile
# Build, test and sign-off targets of the chip
# ============================================================================

SHELL := /bin/bash

.DEFAULT_GOAL := help

include flow.mk
include checks.mk

SIGNOFF_CONFIG = signoff/racon.toml
SIGNOFF_OUT    = build/signoff

.PHONY: help model model-check bench unit bench-signoff early floorplan-check ci

help:
	@echo "targets: model model-check bench unit bench-signoff synth floorplan place ci-flow eqcheck early four-state scan-shift ci"

# ----------------------------------------------------------------------------
# Reference model and its cases
# ----------------------------------------------------------------------------

model:
	python3 -m model.generate

model-check:
	python3 -m model.selfcheck

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

bench:
	scripts/run_bench.sh

unit:
	tb/unit/run_filter_fft.sh 4

# ----------------------------------------------------------------------------
# Sign-off groups used on every landing
# ----------------------------------------------------------------------------

SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants

bench-signoff:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_CI_CHECKS) --out $(SIGNOFF_OUT)/ci

early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/ci/placed.def --out $(SIGNOFF_OUT)/early

# ----------------------------------------------------------------------------
# Landing check
# ----------------------------------------------------------------------------

CI_STEPS = model-check bench-signoff ci-flow eqcheck early

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "=== $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "=== $$step FAILED"; \
	  fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
