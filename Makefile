# ============================================================================
# Makefile
# Build, test and sign-off targets of the chip
# ============================================================================

SHELL := /bin/bash

.DEFAULT_GOAL := help

include flow.mk
include checks.mk
include eco.mk
include gate_delay.mk

SIGNOFF_CONFIG = signoff/racon.toml
SIGNOFF_OUT    = build/signoff

.PHONY: help model model-check bench unit unit-bist unit-bist-planted bist-fault bist-fault-mutants early-detect bench-signoff early floorplan-check ci signoff signoff-run eco-signoff-run release scan-shift-final floorplan-final pad-table

help:
	@echo "targets: model model-check bench unit unit-bist unit-bist-planted bist-fault bist-fault-mutants early-detect bench-signoff pad-table synth floorplan place layout ci-flow equivalence equivalence-final early four-state scan-shift views sdf gate-delay eco-sources eco-bench-check eco-function eco-layout eco-checks eco-views ci signoff release"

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

# Memory BIST bench, and the same with one access planted beside a BIST
# enable change, which passes only when the enable check reports it
unit-bist:
	tb/unit/run_bist.sh clean

unit-bist-planted:
	tb/unit/run_bist.sh planted

# Chip bench BIST with a stuck read data bit on code_ram or dl_ram_0, on the
# RTL and on the final netlist, each also run without the fault, when it must
# fail
BIST_FAULT_NETLIST ?= $(FLOW_BUILD)/final/racon_top.v

bist-fault:
	scripts/bist_fault.sh $(BIST_FAULT_NETLIST)

# The memory fault runs on the sign-off's mutated design, with no mutant and
# with mutants 10 and 105, built from the mutation check's record
BIST_FAULT_MUTATED ?= $(SIGNOFF_OUT)/record/mutants/mutated.v

bist-fault-mutants:
	scripts/bist_fault.sh --mutants $(BIST_FAULT_MUTATED)

# Detection and keyer enabled before the memory load, with no second core
# reset, on the RTL and the final netlist from zero and random starts; the
# recovery of the integration notes and a planted tuning word with it
EARLY_DETECT_NETLIST ?= $(FLOW_BUILD)/final/racon_top.v

early-detect:
	SIM_COMMAND="$(SIM_COMMAND)" SIM_TWO_STATE_ZERO="$(SIM_TWO_STATE_ZERO)" \
	  SIM_TWO_STATE_RANDOM="$(SIM_TWO_STATE_RANDOM)" scripts/early_detect.sh $(EARLY_DETECT_NETLIST)

# ----------------------------------------------------------------------------
# Sign-off groups used on every landing
# ----------------------------------------------------------------------------

SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants
SIGNOFF_JOBS      ?= 4

bench-signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only $(SIGNOFF_CI_CHECKS) --out $(SIGNOFF_OUT)/ci

# The early run reads the design that ci-flow placed and does not place it
# again.
early: $(FLOW_BUILD)/ci/placed.def
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $< --out $(SIGNOFF_OUT)/early

# ----------------------------------------------------------------------------
# Landing check
# ----------------------------------------------------------------------------

ci:
	scripts/run_ci.sh

# ----------------------------------------------------------------------------
# Integration notes: pad table from the final layout
# ----------------------------------------------------------------------------

PAD_DEF ?= $(FINAL_DEF)

pad-table:
	python3 scripts/pad_table.py --def $(PAD_DEF) \
	  --lef $(PLATFORM_DIR_IHP)/lef/sg13g2_io.lef $(PLATFORM_DIR_IHP)/lef/bondpad_70x70.lef \
	  --liberty $(PLATFORM_DIR_IHP)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib --out doc/pad_table.rst

# ----------------------------------------------------------------------------
# Whole sign-off: layout to GDS, the sign-off command and the own checks
# ----------------------------------------------------------------------------

# Release 1.0 and its own checks, then the release 1.1 ECO, which starts
# from the routed release database, with its own configuration and the
# same own checks. The hand-off views of both layouts come last, each held
# against its references (hand-off views document).
SIGNOFF_STEPS     = signoff-run four-state scan-shift-final layout-checks check-faults floorplan-final \
                    equivalence-final equivalence-final-fault equivalence-final-copy-fault
ECO_SIGNOFF_STEPS = eco-layout eco-signoff-run eco-checks eco-equivalence
VIEWS_STEPS       = views eco-views

signoff-run:
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/racon

eco-signoff-run:
	signoff run $(ECO_SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/racon_eco

# The release bars of the sign-off, on the layouts that make signoff built
release:
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --release --out $(SIGNOFF_OUT)/release || status=1; \
	signoff run $(ECO_SIGNOFF_CONFIG) --release --out $(SIGNOFF_OUT)/release_eco || status=1; \
	exit $$status

scan-shift-final:
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FLOW_BUILD)/final/racon_top.v

floorplan-final:
	$(FLOORPLAN_CHECK) --def $(FLOW_BUILD)/final/racon_top.def --stage place

# The release's steps and the ECO's run side by side once the release is
# laid out, because the ECO needs only the routed release database. Each
# lane keeps its own log, printed when both have ended.
signoff:
	@$(MAKE) --no-print-directory layout || echo "=== layout reported a failed layout check"
	@mkdir -p $(SIGNOFF_OUT); \
	run_steps() { \
	  for step in "$$@"; do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then echo "=== $$step passed"; else echo "=== $$step FAILED"; fi; \
	  done; }; \
	run_steps $(SIGNOFF_STEPS) > $(SIGNOFF_OUT)/steps_release.log 2>&1 & release=$$!; \
	run_steps $(ECO_SIGNOFF_STEPS) > $(SIGNOFF_OUT)/steps_eco.log 2>&1 & eco=$$!; \
	wait $$release $$eco; \
	cat $(SIGNOFF_OUT)/steps_release.log $(SIGNOFF_OUT)/steps_eco.log; \
	run_steps $(VIEWS_STEPS) | tee $(SIGNOFF_OUT)/steps_views.log; \
	passed=$$(cat $(SIGNOFF_OUT)/steps_*.log | grep -c '^=== [a-z0-9-]* passed$$'); \
	failed=$$(cat $(SIGNOFF_OUT)/steps_*.log | grep -c '^=== [a-z0-9-]* FAILED$$'); \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -eq $(words $(SIGNOFF_STEPS) $(ECO_SIGNOFF_STEPS) $(VIEWS_STEPS))
