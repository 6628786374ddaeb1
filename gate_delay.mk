# ============================================================================
# gate_delay.mk
# SDF of the final layout and timed gate-level runs
# ============================================================================

.PHONY: sdf gate-delay gate-delay-latency gate-delay-resets gate-delay-bist gate-delay-scan gate-delay-fault \
        gate-delay-reset_access gate-delay-entry-fault

# The layout and the parasitics are this build's by default. The release's
# are named with GATE_DELAY_FINAL=/var/cache/racon-release2/flow/final and
# GATE_DELAY_PARASITICS=/var/cache/racon-release2/signoff/racon/parasitics.
GATE_DELAY_FINAL      ?= $(FINAL_DIR)
GATE_DELAY_PARASITICS ?= build/signoff/racon/parasitics
GATE_DELAY_DIR        ?= build/gate_delay
GATE_DELAY_CORNERS    ?= slow fast
GATE_DELAY_RUNS       ?= latency resets bist scan
GATE_DELAY_SOURCES    ?= .
GATE_DELAY_RECORD     ?= runs/gate_delay.rst

SDF_DIR   = $(GATE_DELAY_DIR)/sdf
sdf_libs  = $(if $(filter slow,$(1)),$(SLOW_LIBS),$(FAST_LIBS)) signoff/views/bondpad_70x70_$(1).lib
sdf_spef  = $(GATE_DELAY_PARASITICS)/$(if $(filter slow,$(1)),slow_1p08V_125C,fast_1p32V_m40C).spef

# ----------------------------------------------------------------------------
# SDF
# ----------------------------------------------------------------------------

# One session a corner, from the final DEF and the sign-off's extraction of
# it; the memories' entries are then matched to the kit's models.
sdf:
	mkdir -p $(SDF_DIR)
	$(foreach corner,$(GATE_DELAY_CORNERS), \
	  RACON_LEFS="$(LAYOUT_LEFS)" RACON_LIBS="$(call sdf_libs,$(corner))" RACON_DEF=$(GATE_DELAY_FINAL)/racon_top.def \
	  RACON_SPEF=$(call sdf_spef,$(corner)) RACON_SDF=$(SDF_DIR)/racon_top_$(corner).raw.sdf \
	  openroad -no_splash -exit -threads 1 scripts/write_sdf.tcl > $(SDF_DIR)/$(corner).log 2>&1 \
	  || { tail -5 $(SDF_DIR)/$(corner).log; exit 1; }; \
	  grep -q '^Found 0 partially unannotated drivers' $(SDF_DIR)/$(corner).log \
	  || { echo "sdf: $(corner) parasitics cover part of a net"; exit 1; }; \
	  python3 scripts/sdf_memories.py $(SDF_DIR)/racon_top_$(corner).raw.sdf $(SDF_DIR)/racon_top_$(corner).sdf || exit 1; \
	  rm $(SDF_DIR)/racon_top_$(corner).raw.sdf;)

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Each run fails on a bench failure, on an SDF entry left unapplied without
# a known reason, and on a timing-check message that the run record does
# not explain.
GATE_DELAY = gate_delay() { \
	  TIMED_SIM="$(TIMED_SIM)" python3 scripts/gate_delay.py $$1 --corner $$2 --sdf $(SDF_DIR)/racon_top_$$2.sdf \
	    --netlist $(GATE_DELAY_FINAL)/racon_top.v --out $(GATE_DELAY_DIR) --sources $(GATE_DELAY_SOURCES) \
	    --record $(GATE_DELAY_RECORD); }; gate_delay

gate_delay_runs = @passed=0; failed=0; \
	for run in $(1); do for corner in $(GATE_DELAY_CORNERS); do \
	  if $(GATE_DELAY) $$run $$corner; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; done; \
	echo "gate-delay: $$passed passed, $$failed failed"; test $$failed -eq 0

gate-delay:
	$(call gate_delay_runs,$(GATE_DELAY_RUNS))

gate-delay-latency gate-delay-resets gate-delay-bist gate-delay-scan gate-delay-reset_access:
	$(call gate_delay_runs,$(@:gate-delay-%=%))

# An SDF with one setup limit raised far must fail the latency run
# on a timing check that the record does not explain.
GATE_DELAY_FAULT_CORNER ?= slow

gate-delay-fault:
	mkdir -p $(GATE_DELAY_DIR)/fault/sdf
	python3 tests/cases/gate_delay/sdf_fault.py $(SDF_DIR)/racon_top_$(GATE_DELAY_FAULT_CORNER).sdf \
	  $(GATE_DELAY_DIR)/fault/sdf/racon_top_$(GATE_DELAY_FAULT_CORNER).sdf
	@if $(MAKE) --no-print-directory -f Makefile gate-delay-latency GATE_DELAY_CORNERS=$(GATE_DELAY_FAULT_CORNER) \
	    SDF_DIR=$(GATE_DELAY_DIR)/fault/sdf GATE_DELAY_DIR=$(GATE_DELAY_DIR)/fault > $(GATE_DELAY_DIR)/fault/run.log 2>&1; then \
	  cat $(GATE_DELAY_DIR)/fault/run.log; echo "gate-delay-fault: the latency run passed a planted setup limit"; exit 1; fi; \
	grep -E 'UNEXPLAINED .*synth_word\[0\]' $(GATE_DELAY_DIR)/fault/run.log \
	  || { cat $(GATE_DELAY_DIR)/fault/run.log; echo "gate-delay-fault: the run failed, but not on the planted setup limit"; exit 1; }; \
	echo "gate-delay-fault: the latency run failed on the planted setup limit"

# A setup message planted on a core register without reset that no class
# names, 20 ns after the first fall of core_rst_n, must fail a finished
# reset_access run when it is judged again. The register is the third
# stage of release 1.2's sampled core reset synchronizer, which drives the
# domain's reset.
GATE_DELAY_ENTRY_CORNER   ?= slow
GATE_DELAY_ENTRY_INSTANCE ?= u_core.u_clocks.u_core_rst_sync.g_sampled.stage3$$_DFF_P_
ENTRY_FAULT_DIR            = $(GATE_DELAY_DIR)/entry_fault

gate-delay-entry-fault:
	rm -rf $(ENTRY_FAULT_DIR) && mkdir -p $(ENTRY_FAULT_DIR)
	python3 tests/cases/gate_delay/entry_fault.py --run $(GATE_DELAY_DIR)/reset_access/$(GATE_DELAY_ENTRY_CORNER) \
	  --sdf $(SDF_DIR)/racon_top_$(GATE_DELAY_ENTRY_CORNER).sdf --instance '$(GATE_DELAY_ENTRY_INSTANCE)' \
	  --out $(ENTRY_FAULT_DIR)/reset_access/$(GATE_DELAY_ENTRY_CORNER)
	@if TIMED_SIM="$(TIMED_SIM)" python3 scripts/gate_delay.py reset_access --judge --corner $(GATE_DELAY_ENTRY_CORNER) \
	    --sdf $(SDF_DIR)/racon_top_$(GATE_DELAY_ENTRY_CORNER).sdf --netlist $(GATE_DELAY_FINAL)/racon_top.v \
	    --out $(ENTRY_FAULT_DIR) --sources $(GATE_DELAY_SOURCES) --record $(GATE_DELAY_RECORD) \
	    > $(ENTRY_FAULT_DIR)/judge.log 2>&1; then \
	  cat $(ENTRY_FAULT_DIR)/judge.log; \
	  echo 'gate-delay-entry-fault: the judged run passed a message planted on $(GATE_DELAY_ENTRY_INSTANCE)'; exit 1; fi
	@grep -F 'UNEXPLAINED' $(ENTRY_FAULT_DIR)/judge.log | grep -F '$(GATE_DELAY_ENTRY_INSTANCE)' \
	  || { cat $(ENTRY_FAULT_DIR)/judge.log; echo "gate-delay-entry-fault: the run failed, but not on the planted message"; exit 1; }
	@echo 'gate-delay-entry-fault: the judged run failed on the message planted on $(GATE_DELAY_ENTRY_INSTANCE)'

# ----------------------------------------------------------------------------
# Release 1.2
# ----------------------------------------------------------------------------

# The 1.2 layout with sign-off's extraction of its DEF, and the patched
# bench, since only that bench holds the reset_access run. Messages are
# judged against the 1.2 record, which carries none of 1.0's memory classes
# as explained.
ECO12_GATE_DELAY_TARGETS = sdf gate-delay gate-delay-latency gate-delay-resets gate-delay-bist gate-delay-scan \
                           gate-delay-reset_access gate-delay-fault gate-delay-entry-fault
ECO12_GATE_DELAY_MAKE    = $(MAKE) --no-print-directory GATE_DELAY_FINAL=build/eco_1_2/final \
                           GATE_DELAY_PARASITICS=build/signoff/eco2_trial/parasitics GATE_DELAY_DIR=build/gate_delay_1_2 \
                           GATE_DELAY_SOURCES=build/eco_1_2/src GATE_DELAY_RECORD=runs/gate_delay_1_2.rst \
                           GATE_DELAY_RUNS="latency resets reset_access bist scan"

.PHONY: $(addprefix eco12-,$(ECO12_GATE_DELAY_TARGETS))

$(addprefix eco12-,$(ECO12_GATE_DELAY_TARGETS)):
	@test -f build/eco_1_2/src/patched || { echo "$@: no patched sources in build/eco_1_2/src, run make eco12-sources"; exit 1; }
	$(ECO12_GATE_DELAY_MAKE) $(@:eco12-%=%)
