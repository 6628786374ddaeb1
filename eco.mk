# ============================================================================
# eco.mk
# Engineering change sources on the released design
# ============================================================================

.PHONY: eco-sources

# ----------------------------------------------------------------------------
# Releases made as ECOs
# ----------------------------------------------------------------------------

# Release 1.1 starts from the routed release 1.0 layout and release 1.2
# from the 1.1 ECO layout. ECO_RELEASE picks one; the eco12-* targets below
# call the eco-* targets with ECO_RELEASE=1.2 and its own build folder.
ECO_RELEASE ?= 1.1

ifeq ($(ECO_RELEASE),1.2)
ECO_BUILD           ?= build/eco_1_2
ECO_PATCHES          = eco/rtl_1_1.patch eco/bench_1_1.patch eco/rtl_1_2.patch eco/bench_1_2.patch
ECO_RELEASE_BUILD    = build/eco
ECO_SIGNOFF_CONFIG  ?= signoff/racon_eco2.toml
ECO_FROZEN           = signoff/racon_eco2_frozen.toml
ECO_PREFIX           = eco12
ECO_TAKE            ?=
ECO_REUSE            = 0
ECO_RECOVER_AREA     = 0
ECO_SETUP_TARGET     = 0.45
ECO_FREE_FROM        = $(ECO_RELEASE_BUILD)/eco_layout.txt
ECO_REPAIR_HOOK      = tools/eco_repair_1_2.tcl
ECO_FLOW_ROUTE       = 1
ECO_THREADS          = 8
ECO_CONES_ARGS       = --cut-named
ECO_ITEMS            = --item "sampled core reset=u_core.u_clocks.*" \
                       --item "memory enables at the reset entry=u_core.*.allow*,u_core.*.u_collar.*" \
                       --item "transmit time-out and reply=u_core.u_keyer.*,u_core.code_ram.*" \
                       --item "STATUS bit 9 and its transfer=u_core.u_bridge.*,u_core.u_ring.*"
ECO_LABEL            = make eco12-layout
ECO_BENCH_ENV        = ECO_BENCH_OLDER=1.1 ECO_BENCH_NEWER=1.2 ECO_BENCH_OLDER_RTL=build/eco/src/rtl \
                       ECO_BENCH_EXPECTED=tests/cases/chip_1_2/bench_check.txt ECO_BENCH_OUT=$(ECO_BUILD)/bench
else
ECO_BUILD           ?= build/eco
ECO_PATCHES          = eco/rtl_1_1.patch eco/bench_1_1.patch
ECO_RELEASE_BUILD    = build/flow
ECO_SIGNOFF_CONFIG  ?= signoff/racon_eco.toml
ECO_FROZEN           = signoff/racon_eco_frozen.toml
ECO_PREFIX           = eco
ECO_RECOVER_AREA     = 1
ECO_SETUP_TARGET     =
ECO_FREE_FROM        =
ECO_REPAIR_HOOK      = tools/eco_repair.tcl
ECO_FLOW_ROUTE       = 0
ECO_CONES_ARGS       =
ECO_ITEMS            = --item "width limit rule=u_core.u_detector.*" \
                       --item "filter product taken=u_core.u_filter.*"
ECO_LABEL            = make eco-layout
ECO_BENCH_ENV        =
endif

# ----------------------------------------------------------------------------
# Patched copy of the released sources
# ----------------------------------------------------------------------------

# rtl/ and tb/ stay as released. Their copy under ECO_SRC gets the patches
# of its release and of those before it, in order, and any hunk that does
# not apply exactly fails.
ECO_SRC      = $(ECO_BUILD)/src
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

eco-bench-check: eco-sources $(if $(ECO_BENCH_ENV),older-sources)
	$(ECO_BENCH_ENV) ECO_SRC=$(ECO_SRC) ECO_BENCH_JOBS=$(ECO_BENCH_JOBS) scripts/eco_bench_check.sh
	@if $(ECO_BENCH_ENV) ECO_SRC=$(ECO_SRC) ECO_BENCH_JOBS=$(ECO_BENCH_JOBS) scripts/eco_bench_check.sh --planted \
	    > $(ECO_BUILD)/bench_planted.log 2>&1; then \
	  cat $(ECO_BUILD)/bench_planted.log; \
	  echo "eco-bench-check: the planted older RTL passed unreported"; exit 1; \
	fi; \
	tail -n 1 $(ECO_BUILD)/bench_planted.log; \
	echo "eco-bench-check: planted older RTL reported, as it must be"

# The patched sources of the release before, for the runs on its RTL
.PHONY: older-sources
older-sources:
	$(MAKE) --no-print-directory ECO_RELEASE=1.1 ECO_BUILD=build/eco ECO_PATCHES="eco/rtl_1_1.patch eco/bench_1_1.patch" eco-sources

# ----------------------------------------------------------------------------
# Sign-off function groups on the patched design
# ----------------------------------------------------------------------------

# The configuration of the patched design names eco/design.json, whose
# sources are the patched copy under build/eco/src
ECO_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: eco-function

eco-function: eco-sources
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only $(ECO_FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/$(notdir $(ECO_BUILD))_ci

# ----------------------------------------------------------------------------
# ECO on the routed release layout
# ----------------------------------------------------------------------------

# The patched sources are synthesized as the release was, and the cones
# that changed are found and written as a patch for the routed database.
# The ECO layout lives under ECO_BUILD as the release lives under
# build/flow, so that the flow's final and check targets serve both.
ECO_RELEASE_RESULTS = $(ECO_RELEASE_BUILD)/orfs/results/ihp-sg13g2/racon/base
ECO_LIBERTY         = $(PLATFORM_DIR_IHP)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_THREADS        ?= 5
ECO_MAKE            = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO_BUILD) LAYOUT_THREADS=$(ECO_THREADS) \
                      ECO_REPAIR_HOOK=$(ECO_REPAIR_HOOK)

.PHONY: eco-synth eco-cones-fault eco-layout eco-route eco-final eco-checks

# Registers whose cones the patched synthesis only restructured, brought in
# all the same because sign-off's equivalence proof needs that synthesis's
# own form of them: against the release's form of the filter product
# product_im[3] it left 13 of its bits undecided (runs/eco_1_1.rst,
# section 6). The pattern is fnmatch's, where [[] is a bracket.
ECO_TAKE ?= u_core.u_filter.product_im[[]3]*

# Release 1.2 takes no net by random words: the keyer's new terms are true
# on almost no pattern, and nets taken that way left 56 registers and 27
# inputs of code_ram unequal to the patched synthesis in sign-off's
# equivalence check. Release 1.2 keeps the filter product as 1.1 laid it
# out. Its repair may
# resize and buffer the cells that the 1.1 change added, to give back the
# setup margin that the 1.1 area recovery spent (ECO_SETUP_TARGET in ns,
# the flow's margin for 1.1), and it recovers no area.

# Outside the taken cones, a net of the patched synthesis is taken from a
# layout net that gives the same random words, where each value shows on at
# least this many of the 4,096 patterns; 0 turns the match off. It saves
# 44 cells of the detector's change (runs/eco_1_1.rst, section 7).
ECO_REUSE ?= 64

eco-synth: eco-sources eco-cones-fault
	$(MAKE) --no-print-directory -f flow.mk $(ECO_SYNTH_NETLIST)
	python3 scripts/eco_cones.py --old $(ECO_RELEASE_BUILD)/synth/racon_top.v --new $(ECO_SYNTH_NETLIST) \
	  --layout $(ECO_RELEASE_BUILD)/final/racon_top.v --liberty $(ECO_LIBERTY) \
	  --report $(ECO_BUILD)/cones.txt --patch $(ECO_BUILD)/patch.tcl --reuse-function $(ECO_REUSE) --prefix $(ECO_PREFIX) \
	  $(ECO_CONES_ARGS) $(if $(ECO_TAKE),--take $(foreach pattern,$(ECO_TAKE),'$(pattern)'))

# The comparison must find changed registers in the release netlist
# with a single gate changed (a NAND made a NOR), and none in
# the release netlist against itself.
ECO_FAULT_DIR = $(ECO_BUILD)/cones_fault

eco-cones-fault:
	mkdir -p $(ECO_FAULT_DIR)
	python3 scripts/eco_cones.py --old $(ECO_RELEASE_BUILD)/synth/racon_top.v --new $(ECO_RELEASE_BUILD)/synth/racon_top.v \
	  --liberty $(ECO_LIBERTY) --report $(ECO_FAULT_DIR)/same.txt $(ECO_CONES_ARGS)
	grep -q '^registers_changed  0$$' $(ECO_FAULT_DIR)/same.txt
	awk '!done && $$1 == "sg13g2_nand2_1" { $$1 = "  sg13g2_nor2_1"; done = 1 } { print }' \
	  $(ECO_RELEASE_BUILD)/synth/racon_top.v > $(ECO_FAULT_DIR)/planted.v
	python3 scripts/eco_cones.py --old $(ECO_RELEASE_BUILD)/synth/racon_top.v --new $(ECO_FAULT_DIR)/planted.v \
	  --liberty $(ECO_LIBERTY) --report $(ECO_FAULT_DIR)/planted.txt $(ECO_CONES_ARGS)
	if grep -q '^registers_changed  0$$' $(ECO_FAULT_DIR)/planted.txt; then \
	  echo "eco-cones-fault: a changed gate was not found"; exit 1; fi

# The exceptions of the frozen check follow from the layout's list of cells
# added and removed. They are written again after the ECO route and must
# equal the committed fragment that the ECO configuration includes; a copy
# with one name left out must not.

# The start is the release's 6_final.odb, the database whose DEF and GDS
# were signed off.
eco-layout: eco-synth $(ECO_BUILD)/free.txt
	$(ECO_MAKE) eco-route
	$(MAKE) --no-print-directory eco-frozen
	$(ECO_MAKE) eco-final

# Cells of the earlier change that repair may resize and buffer
$(ECO_BUILD)/free.txt: content-changed
	mkdir -p $(@D)
	$(if $(ECO_FREE_FROM),awk '$$1 == "added" { print $$2 }' $(ECO_FREE_FROM),true) > $@.new
	$(if $(ECO_FREE_FROM),test -s $@.new)
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: eco-frozen
eco-frozen:
	python3 scripts/eco_frozen.py --report $(ECO_BUILD)/eco_layout.txt --out $(ECO_BUILD)/frozen.toml \
	  --free $(ECO_BUILD)/free.txt --target "$(ECO_LABEL)"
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
	  RACON_ECO_PREFIX=$(ECO_PREFIX) RACON_ECO_FREE=$(abspath $(ECO_BUILD))/free.txt \
	  RACON_ECO_RECOVER_AREA=$(ECO_RECOVER_AREA) RACON_ECO_SETUP_TARGET=$(ECO_SETUP_TARGET) \
	  RACON_ECO_FLOW_ROUTE=$(ECO_FLOW_ROUTE) \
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
ECO_CHECKS = four-state scan-shift-final layout-checks check-faults eco-floorplan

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

# The floorplan check of an ECO layout reports its utilization and holds
# the bins that the change touches to the density ceiling, and the change's
# nets and bins to no overflow in the congestion markers of the layout's
# last global route. It must fail on the change packed into one bin with a
# marker planted on one of its nets.
ECO_CONGESTION = $(ECO_BUILD)/congestion.rpt
ECO_FLOORPLAN  = --eco-report $(ECO_BUILD)/eco_layout.txt --congestion $(ECO_CONGESTION)

.PHONY: eco-floorplan
eco-floorplan:
	RACON_ODB=$(abspath $(ECO_BUILD))/orfs/results/ihp-sg13g2/racon/base/6_final.odb \
	  RACON_REPORT=$(abspath $(ECO_CONGESTION)) $(LAYOUT_RUN) scripts/route_overflow.tcl \
	  > $(ECO_BUILD)/congestion.log 2>&1 || { tail -5 $(ECO_BUILD)/congestion.log; exit 1; }
	grep '^route_overflow' $(ECO_BUILD)/congestion.log
	$(FLOORPLAN_CHECK) --def $(ECO_BUILD)/final/racon_top.def --stage place $(ECO_FLOORPLAN)
	mkdir -p $(ECO_BUILD)/faults
	python3 tests/cases/layout/dense_change_fault.py $(ECO_BUILD)/final/racon_top.def $(ECO_BUILD)/eco_layout.txt \
	  $(if $(wildcard $(ECO_CONGESTION)),$(ECO_CONGESTION),-) $(ECO_BUILD)/faults/dense.def $(ECO_BUILD)/faults/dense.rpt
	if $(FLOORPLAN_CHECK) --def $(ECO_BUILD)/faults/dense.def --stage place --eco-report $(ECO_BUILD)/eco_layout.txt \
	    --congestion $(ECO_BUILD)/faults/dense.rpt > $(ECO_BUILD)/faults/dense.log; then \
	  echo "eco-floorplan: the check passed a planted dense change"; exit 1; fi
	test "$$(grep -c '^FAIL ' $(ECO_BUILD)/faults/dense.log)" = 2 || { cat $(ECO_BUILD)/faults/dense.log; exit 1; }
	grep '^FAIL ' $(ECO_BUILD)/faults/dense.log
	rm -f $(ECO_BUILD)/faults/dense.def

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
	$(ECO_MAKE) views VIEWS_SIGNOFF=$(SIGNOFF_OUT)/$(basename $(notdir $(ECO_SIGNOFF_CONFIG)))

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

# The release bars of the sign-off on an ECO layout
.PHONY: eco-release

eco-release:
	signoff run $(ECO_SIGNOFF_CONFIG) --release --out $(SIGNOFF_OUT)/release_$(notdir $(ECO_BUILD))

# ----------------------------------------------------------------------------
# Release 1.2, on the 1.1 ECO layout
# ----------------------------------------------------------------------------

ECO12_TARGETS = eco-sources eco-function eco-synth eco-layout eco-checks eco-views eco-equivalence \
                eco-drc-extra eco-antenna-strict eco-signoff-run eco-release eco-areas eco-bench-check
ECO12_MAKE    = $(MAKE) --no-print-directory ECO_RELEASE=1.2 ECO_BUILD=build/eco_1_2

.PHONY: $(patsubst eco-%,eco12-%,$(ECO12_TARGETS))

$(patsubst eco-%,eco12-%,$(ECO12_TARGETS)):
	$(ECO12_MAKE) $(patsubst eco12-%,eco-%,$@)

# Cell area of each item of the change, for the ECO's record
.PHONY: eco-areas

eco-areas:
	python3 scripts/eco_areas.py --patch $(ECO_BUILD)/patch.tcl --report $(ECO_BUILD)/eco_layout.txt \
	  --start-def $(ECO_RELEASE_BUILD)/final/racon_top.def --def $(ECO_BUILD)/final/racon_top.def $(ECO_ITEMS) \
	  | tee $(ECO_BUILD)/areas.txt

# Where the cells of the 1.1 and 1.2 changes stand in the core, for the
# documents, from the 1.2 layout and both ECOs' cell lists
.PHONY: eco-picture

eco-picture:
	$(PYTHON_EXE) scripts/eco_picture.py --def build/eco_1_2/final/racon_top.def --first build/eco/eco_layout.txt \
	  --second build/eco_1_2/eco_layout.txt --output doc/images/eco_changes.png

# The memory BIST unit bench of release 1.2 with the memory-input check:
# clean, with an access beside a BIST enable change, and with an address
# changed between clock edges, each of which the checks must report
.PHONY: eco12-unit-bist

eco12-unit-bist:
	$(ECO12_MAKE) eco-sources
	for variant in clean planted planted_input; do \
	  BUILD_DIR=$(abspath build/eco_1_2/unit_bist) build/eco_1_2/src/tb/unit/run_bist.sh $$variant || exit 1; \
	done
