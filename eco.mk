# ============================================================================
# eco.mk
# Engineering change sources on the released design
# ============================================================================

.PHONY: eco-sources

# ----------------------------------------------------------------------------
# Patched copy of the released sources
# ----------------------------------------------------------------------------

# rtl/ and tb/ stay as released. Their copy under ECO_SRC gets every
# eco/*.patch in name order, and any hunk that does not apply exactly fails.
ECO_BUILD   ?= build/eco
ECO_SRC      = $(ECO_BUILD)/src
ECO_PATCHES  = $(sort $(wildcard eco/*.patch))
ECO_INPUTS   = $(sort $(shell find rtl tb -type f)) $(ECO_PATCHES)

$(ECO_BUILD)/src.sha256: content-changed
	@$(call content_stamp,$(ECO_INPUTS))

$(ECO_SRC)/patched: $(ECO_BUILD)/src.sha256
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for file in $(ECO_PATCHES); do \
	  echo "applying $$file"; \
	  patch -p1 -d $(ECO_SRC) --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    < $$file || exit 1; \
	done
	echo $(ECO_PATCHES) > $@

eco-sources: $(ECO_SRC)/patched

# ----------------------------------------------------------------------------
# Release 1.1 bench runs on both releases
# ----------------------------------------------------------------------------

# The patched bench's new runs on the released RTL and on the patched copy.
# The section 9.2 run and each other case at the width limit must fail on
# 1.0 and pass on 1.1, and the pair at the limit (in test=floor) and the
# virus run must pass on both. The planted form then takes the patched RTL
# for 1.0 too, and the check must report it.
ECO_BENCH_JOBS ?= 3

.PHONY: eco-bench-check

eco-bench-check: eco-sources
	ECO_SRC=$(ECO_SRC) ECO_BENCH_JOBS=$(ECO_BENCH_JOBS) scripts/eco_bench_check.sh
	@if ECO_SRC=$(ECO_SRC) ECO_BENCH_JOBS=$(ECO_BENCH_JOBS) scripts/eco_bench_check.sh --planted \
	    > $(ECO_BUILD)/bench_planted.log 2>&1; then \
	  cat $(ECO_BUILD)/bench_planted.log; \
	  echo "eco-bench-check: the planted 1.0 RTL passed unreported"; exit 1; \
	fi; \
	tail -n 1 $(ECO_BUILD)/bench_planted.log; \
	echo "eco-bench-check: planted 1.0 RTL reported, as it must be"

# ----------------------------------------------------------------------------
# Sign-off function groups on the patched design
# ----------------------------------------------------------------------------

# The configuration of the patched design names eco/design.json, whose
# sources are the patched copy under build/eco/src
ECO_SIGNOFF_CONFIG  ?= signoff/racon_eco.toml
ECO_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: eco-function

eco-function: eco-sources
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only $(ECO_FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/eco_ci

# ----------------------------------------------------------------------------
# ECO on the routed release layout
# ----------------------------------------------------------------------------

# The patched sources are synthesized as the release was, and the cones
# that changed are found and written as a patch for the routed database.
# The ECO layout lives under ECO_BUILD as the release lives under
# build/flow, so that the flow's final and check targets serve both.
ECO_RELEASE_BUILD   = build/flow
ECO_RELEASE_RESULTS = $(ECO_RELEASE_BUILD)/orfs/results/ihp-sg13g2/racon/base
ECO_LIBERTY         = $(PLATFORM_DIR_IHP)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_THREADS        ?= 5
ECO_MAKE            = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO_BUILD) LAYOUT_THREADS=$(ECO_THREADS)

.PHONY: eco-synth eco-cones-fault eco-layout eco-route eco-final eco-checks

# Registers whose cones the patched synthesis only restructured, brought in
# all the same because sign-off's equivalence proof needs that synthesis's
# own form of them: against the release's form of the filter product
# product_im[3] it left 13 of its bits undecided (runs/eco_1_1.rst,
# section 6). The pattern is fnmatch's, where [[] is a bracket.
ECO_TAKE ?= u_core.u_filter.product_im[[]3]*

# Outside the taken cones, a net of the patched synthesis is taken from a
# layout net that gives the same random words, where each value shows on at
# least this many of the 4,096 patterns; 0 turns the match off. It saves
# 44 cells of the detector's change (runs/eco_1_1.rst, section 7).
ECO_REUSE ?= 64

eco-synth: eco-sources eco-cones-fault
	$(MAKE) --no-print-directory -f flow.mk $(ECO_SYNTH_NETLIST)
	python3 scripts/eco_cones.py --old $(ECO_RELEASE_BUILD)/synth/racon_top.v --new $(ECO_SYNTH_NETLIST) \
	  --layout $(ECO_RELEASE_BUILD)/final/racon_top.v --liberty $(ECO_LIBERTY) \
	  --report $(ECO_BUILD)/cones.txt --patch $(ECO_BUILD)/patch.tcl --reuse-function $(ECO_REUSE) \
	  $(if $(ECO_TAKE),--take $(foreach pattern,$(ECO_TAKE),'$(pattern)'))

# The comparison must find changed registers in the release netlist
# with a single gate changed (a NAND made a NOR), and none in
# the release netlist against itself.
ECO_FAULT_DIR = $(ECO_BUILD)/cones_fault

eco-cones-fault:
	mkdir -p $(ECO_FAULT_DIR)
	python3 scripts/eco_cones.py --old $(ECO_RELEASE_BUILD)/synth/racon_top.v --new $(ECO_RELEASE_BUILD)/synth/racon_top.v \
	  --liberty $(ECO_LIBERTY) --report $(ECO_FAULT_DIR)/same.txt
	grep -q '^registers_changed  0$$' $(ECO_FAULT_DIR)/same.txt
	awk '!done && $$1 == "sg13g2_nand2_1" { $$1 = "  sg13g2_nor2_1"; done = 1 } { print }' \
	  $(ECO_RELEASE_BUILD)/synth/racon_top.v > $(ECO_FAULT_DIR)/planted.v
	python3 scripts/eco_cones.py --old $(ECO_RELEASE_BUILD)/synth/racon_top.v --new $(ECO_FAULT_DIR)/planted.v \
	  --liberty $(ECO_LIBERTY) --report $(ECO_FAULT_DIR)/planted.txt
	if grep -q '^registers_changed  0$$' $(ECO_FAULT_DIR)/planted.txt; then \
	  echo "eco-cones-fault: a changed gate was not found"; exit 1; fi

# The exceptions of the frozen check follow from the layout's list of cells
# added and removed. They are written again after the ECO route and must
# equal the committed fragment that the ECO configuration includes; a copy
# with one name left out must not.
ECO_FROZEN = signoff/racon_eco_frozen.toml

# The start is the release's 6_final.odb, the database whose DEF and GDS
# were signed off.
eco-layout: eco-synth
	$(ECO_MAKE) eco-route
	$(MAKE) --no-print-directory eco-frozen
	$(ECO_MAKE) eco-final

.PHONY: eco-frozen
eco-frozen:
	python3 scripts/eco_frozen.py --report $(ECO_BUILD)/eco_layout.txt --out $(ECO_BUILD)/frozen.toml
	sed '/^  "/{x;s/^/x/;/^x$$/{x;d};x}' $(ECO_FROZEN) > $(ECO_BUILD)/frozen_planted.toml
	if cmp -s $(ECO_BUILD)/frozen.toml $(ECO_BUILD)/frozen_planted.toml; then \
	  echo "eco-frozen: a fragment with one name left out compared equal"; exit 1; fi
	cmp $(ECO_BUILD)/frozen.toml $(ECO_FROZEN) || { diff $(ECO_BUILD)/frozen.toml $(ECO_FROZEN) | head -20; \
	  echo "eco-frozen: $(ECO_FROZEN) differs from the layout's; write it again with scripts/eco_frozen.py"; exit 1; }
	echo "eco-frozen: $(ECO_FROZEN) equals the layout's list"

eco-route eco-final: ECO_GUARD = test "$(abspath $(FLOW_BUILD))" = "$(abspath $(ECO_BUILD))" || \
	  { echo "$@ runs only from eco-layout, in the ECO build folder"; exit 1; }

eco-route:
	@$(ECO_GUARD)
	rm -rf $(LAYOUT_WORK) && mkdir -p $(LAYOUT_RESULTS)
	cp $(ECO_RELEASE_RESULTS)/6_final.odb $(LAYOUT_RESULTS)/eco_start.odb
	cp $(ECO_RELEASE_RESULTS)/6_final.sdc $(LAYOUT_RESULTS)/eco_start.sdc
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath flow/eco/eco_layout.tcl) RUN_LOG_NAME_STEM=eco_layout \
	  RACON_ECO_PATCH=$(abspath $(ECO_BUILD))/patch.tcl RACON_ECO_DIR=$(abspath $(ECO_BUILD)) \
	  > $(ECO_BUILD)/eco_layout.log 2>&1 || { grep -E 'eco_layout|Error|ERROR' $(ECO_BUILD)/eco_layout.log | tail -20; exit 1; }
	grep '^eco_layout' $(ECO_BUILD)/eco_layout.log
	test -s $(LAYOUT_RESULTS)/6_1_fill.odb

eco-final:
	@$(ECO_GUARD)
	cp $(LAYOUT_RESULTS)/eco_start.sdc $(LAYOUT_RESULTS)/6_1_fill.sdc
	cp $(LAYOUT_RESULTS)/eco_start.sdc $(LAYOUT_RESULTS)/6_final.sdc
	$(LAYOUT_MAKE) do-6_report > $(ECO_BUILD)/6_report.log 2>&1 || { tail -20 $(ECO_BUILD)/6_report.log; exit 1; }
	$(LAYOUT_MAKE) do-gds > $(ECO_BUILD)/gds.log 2>&1 || { tail -20 $(ECO_BUILD)/gds.log; exit 1; }
	$(MAKE) --no-print-directory -f flow.mk final-files

# ----------------------------------------------------------------------------
# Own checks on the ECO layout
# ----------------------------------------------------------------------------

# The release's own checks, each run on the patched sources or the ECO
# layout: four-state bring-up, scan shift through every chain, clock skew,
# TopMetal2 spacing, density, the checks' planted faults and the floorplan.
ECO_CHECKS = four-state scan-shift-final layout-checks check-faults floorplan-final

eco-checks:
	@passed=0; failed=0; \
	for step in $(ECO_CHECKS); do \
	  echo "=== eco $$step"; \
	  if $(ECO_MAKE) SOURCES_DIR=$(ECO_SRC) CHECKS_DIR=$(ECO_BUILD)/checks $$step; then \
	    passed=$$((passed + 1)); echo "=== eco $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "=== eco $$step FAILED"; \
	  fi; \
	done; \
	echo "eco-checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The kit's extra DRC rules and the stricter antenna deck on the ECO's GDS,
# outside make signoff as for the release (about 70 and 36 minutes)
.PHONY: eco-drc-extra eco-antenna-strict

eco-drc-extra:
	$(ECO_MAKE) -f flow.mk drc-extra DRC_EXTRA_SOURCE=$(ECO_SIGNOFF_CONFIG) DRC_EXTRA_OUT=$(SIGNOFF_OUT)/drc_extra_eco

eco-antenna-strict:
	$(ECO_MAKE) -f flow.mk antenna-strict

# ----------------------------------------------------------------------------
# Hand-off views of the ECO layout
# ----------------------------------------------------------------------------

.PHONY: eco-views

eco-views:
	$(ECO_MAKE) views VIEWS_SIGNOFF=$(SIGNOFF_OUT)/racon_eco

# ----------------------------------------------------------------------------
# Equivalence of the ECO netlist with the patched RTL
# ----------------------------------------------------------------------------

# The release's proof of the routed netlist, on the ECO layout and the
# patched synthesis. The layout keeps the release's form of every unchanged
# product, which the patched synthesis's hints do not describe, so the
# proof takes about twenty minutes and gets a longer budget.
.PHONY: eco-equivalence

eco-equivalence:
	$(MAKE) --no-print-directory FLOW_BUILD=$(ECO_BUILD) EQUIVALENCE_FINAL_BUDGET_S=3600 equivalence-final
