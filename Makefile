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

# make signoff signs off release 1.2. It lays out release 1.0 and the 1.1
# ECO on the way, since the 1.2 ECO starts from the routed 1.1 database,
# and holds both to the digests of their signed-off layouts. make
# signoff-1.0 and make signoff-1.1 sign those releases off in full.
SIGNOFF_STEPS       = signoff-run four-state scan-shift-final layout-checks check-faults floorplan-final \
                      equivalence-final equivalence-final-fault equivalence-final-copy-fault
ECO_SIGNOFF_STEPS   = eco-signoff-run eco-checks eco-equivalence
LAYOUT_STEPS        = released-1.0 eco-layout released-1.1 eco12-layout
ECO12_SIGNOFF_STEPS = eco12-signoff-run
ECO12_CHECK_STEPS   = eco12-checks eco12-equivalence

.PHONY: signoff-1.0 signoff-1.1 release-1.0 release-1.1 released-1.0 released-1.1

signoff-run:
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/racon

eco-signoff-run:
	signoff run $(ECO_SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/$(basename $(notdir $(ECO_SIGNOFF_CONFIG)))

scan-shift-final:
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FLOW_BUILD)/final/racon_top.v

floorplan-final:
	$(FLOORPLAN_CHECK) --def $(FLOW_BUILD)/final/racon_top.def --stage place

# Each step's outcome goes to the log as a line that the count below reads
RUN_STEPS = run_steps() { \
	  for step in "$$@"; do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then echo "=== $$step passed"; else echo "=== $$step FAILED"; fi; \
	  done; }
COUNT_STEPS = count_steps() { \
	  passed=$$(cat "$$@" | grep -c '^=== [a-z0-9.-]* passed$$'); \
	  failed=$$(cat "$$@" | grep -c '^=== [a-z0-9.-]* FAILED$$'); \
	  echo "signoff: $$passed passed, $$failed failed"; test $$failed -eq 0; }

# Release 1.0 and 1.1 layouts against the digests of their signed-off DEF
# and GDS; a DEF with one line added must not pass.
RELEASED_DIGESTS = signoff/released_layouts.txt

released-1.0 released-1.1: RELEASED_BUILD = $(if $(filter released-1.0,$@),$(FLOW_BUILD),build/eco)
released-1.0 released-1.1:
	python3 scripts/layout_digest.py --name $(subst released-,,$@) --def $(RELEASED_BUILD)/final/racon_top.def \
	  --gds $(RELEASED_BUILD)/final/racon_top.gds --list $(RELEASED_DIGESTS)
	mkdir -p $(RELEASED_BUILD)/faults
	{ cat $(RELEASED_BUILD)/final/racon_top.def; echo '# planted'; } > $(RELEASED_BUILD)/faults/released.def
	if python3 scripts/layout_digest.py --name $(subst released-,,$@) --def $(RELEASED_BUILD)/faults/released.def \
	    --gds $(RELEASED_BUILD)/final/racon_top.gds --list $(RELEASED_DIGESTS) > $(RELEASED_BUILD)/faults/released.log; then \
	  echo "$@: a DEF with a planted line passed"; exit 1; fi
	rm -f $(RELEASED_BUILD)/faults/released.def

# Release 1.2: the layouts up to its ECO, then the sign-off command beside
# the own checks and the equivalence proof, then its hand-off views
signoff:
	@$(MAKE) --no-print-directory layout || echo "=== layout reported a failed layout check"
	@mkdir -p $(SIGNOFF_OUT); $(RUN_STEPS); $(COUNT_STEPS); \
	run_steps $(LAYOUT_STEPS) | tee $(SIGNOFF_OUT)/steps_layouts.log; \
	run_steps $(ECO12_SIGNOFF_STEPS) > $(SIGNOFF_OUT)/steps_signoff.log 2>&1 & signoff=$$!; \
	run_steps $(ECO12_CHECK_STEPS) > $(SIGNOFF_OUT)/steps_checks.log 2>&1 & checks=$$!; \
	wait $$signoff $$checks; \
	cat $(SIGNOFF_OUT)/steps_signoff.log $(SIGNOFF_OUT)/steps_checks.log; \
	run_steps eco12-views | tee $(SIGNOFF_OUT)/steps_views.log; \
	count_steps $(foreach name,layouts signoff checks views,$(SIGNOFF_OUT)/steps_$(name).log) && \
	  test $$passed -eq $(words $(LAYOUT_STEPS) $(ECO12_SIGNOFF_STEPS) $(ECO12_CHECK_STEPS) eco12-views)

# Release 1.0 and its own checks in full, and its views
signoff-1.0:
	@$(MAKE) --no-print-directory layout || echo "=== layout reported a failed layout check"
	@mkdir -p $(SIGNOFF_OUT); $(RUN_STEPS); $(COUNT_STEPS); \
	run_steps $(SIGNOFF_STEPS) views | tee $(SIGNOFF_OUT)/steps_1_0.log; \
	count_steps $(SIGNOFF_OUT)/steps_1_0.log && test $$passed -eq $(words $(SIGNOFF_STEPS) views)

# Release 1.1, from the routed release 1.0 database, in full
signoff-1.1:
	@$(MAKE) --no-print-directory layout || echo "=== layout reported a failed layout check"
	@mkdir -p $(SIGNOFF_OUT); $(RUN_STEPS); $(COUNT_STEPS); \
	run_steps eco-layout $(ECO_SIGNOFF_STEPS) eco-views | tee $(SIGNOFF_OUT)/steps_1_1.log; \
	count_steps $(SIGNOFF_OUT)/steps_1_1.log && test $$passed -eq $(words eco-layout $(ECO_SIGNOFF_STEPS) eco-views)

# The release bars of the sign-off, on the layouts that make signoff built
release:
	$(ECO12_MAKE) eco-release

release-1.0:
	signoff run $(SIGNOFF_CONFIG) --release --out $(SIGNOFF_OUT)/release

release-1.1:
	signoff run $(ECO_SIGNOFF_CONFIG) --release --out $(SIGNOFF_OUT)/release_eco
