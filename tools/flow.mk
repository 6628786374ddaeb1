# ============================================================================
# flow.mk
# Team tools behind the flow targets
# ============================================================================

GATESYN ?= gatesyn
LAYPNR  ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
POPPY   ?= poppy

# Four-state simulator for the own checks, with its thread count pinned
SIM_COMMAND ?= $(POPPY) sim --threads 4

# Two-state starts of the design for the early detection runs: zero, or
# random with SEED replaced by the start's seed
SIM_TWO_STATE_ZERO   ?= --two-state=0 --two-state-module racon_top
SIM_TWO_STATE_RANDOM ?= --two-state=random:SEED --two-state-module racon_top
# Timed netlist runs: SDF on the design, the models' timing checks reported
TIMED_SIM_THREADS ?= 2
TIMED_SIM         ?= env POPPY=$(POPPY) TIMED_SIM_THREADS=$(TIMED_SIM_THREADS) tools/timed_sim.sh

SYNTH_THREADS       ?= 4
LAYOUT_THREADS      ?= 8
EQUIVALENCE_THREADS ?= 4

# Routed netlist in the sign-off
EQUIVALENCE_FINAL_THREADS  = 2
EQUIVALENCE_FINAL_BUDGET_S = 2400

FLOW_BUILD  ?= build/flow
RACON_TAPS  ?= 4

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# Every module in rtl/ is read, in the order of rtl/files.f where it names
# the file.
RTL_LISTED = $(shell grep -v '^\s*\(#\|$$\)' rtl/files.f)
RTL_FILES  = $(filter-out $(RTL_LISTED),$(sort $(wildcard rtl/*.sv))) $(RTL_LISTED)

SDC_FUNC  = constraints/racon_func.sdc
SDC_FILES = $(wildcard constraints/*.sdc)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_DIR     = $(FLOW_BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/racon_top.v

# Inputs are fingerprinted by content. A stamp is rewritten only when its
# fingerprint changes, so that a checkout or a touch rebuilds nothing and an
# edit always rebuilds.
content_stamp = mkdir -p $(@D) && { echo taps $(RACON_TAPS); sha256sum $(1); } > $@.new && \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: content-changed
content-changed:

$(SYNTH_DIR)/inputs.sha256: content-changed
	@$(call content_stamp,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl)

# The sources are copied beside the netlist, so that the equivalence check
# reads exactly what was synthesized while the RTL moves on.
$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/rtl && mkdir -p $(SYNTH_DIR)/rtl
	cp $(RTL_FILES) $(SYNTH_DIR)/rtl/
	printf '$(abspath $(SYNTH_DIR))/rtl/%s\n' $(notdir $(RTL_FILES)) > $(SYNTH_DIR)/files.f
	TMPDIR=/tmp $(GATESYN) tools/synth.tcl $(SYNTH_DIR) $(SDC_FUNC) $(SYNTH_DIR)/files.f $(RACON_TAPS) $(SYNTH_THREADS) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || (tail -30 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log
	@if [ ! -f $(SYNTH_DIR)/first_cell_count.txt ]; then cp $(SYNTH_DIR)/cell_count.txt $(SYNTH_DIR)/first_cell_count.txt; fi
	cat $(SYNTH_DIR)/cell_count.txt

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The layout tool's own settings for an ECO's repair, by release
ECO_REPAIR_HOOK ?= tools/eco_repair.tcl

LAYOUT_WORK    = $(abspath $(FLOW_BUILD)/orfs)
LAYOUT_RESULTS = $(LAYOUT_WORK)/results/ihp-sg13g2/racon/base
LAYOUT_LOGS    = $(LAYOUT_WORK)/logs/ihp-sg13g2/racon/base
LAYOUT_MAKE    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(LAYOUT_WORK) \
                 RACON_BUILD=$(abspath $(FLOW_BUILD)) RACON_TAPS=$(RACON_TAPS) \
                 OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(LAYOUT_THREADS) \
                 RACON_ECO_REPAIR_HOOK=$(abspath $(ECO_REPAIR_HOOK))
LAYOUT_RUN     = $(LAYPNR) -exit -no_init -threads $(LAYOUT_THREADS)

# The layout flow takes the netlist as its synthesis result: its own
# synthesis steps are marked done, in order, so that make starts at the
# floorplan whenever the netlist, the constraints or a floorplan or
# placement script change. Later stages restart by their own scripts.
LAYOUT_SCRIPTS = flow/config.mk $(filter-out $(LATE_STAGE_SCRIPTS) flow/ci_checks.tcl flow/place_report.tcl flow/layout_image.tcl flow/views_abstract.tcl,$(wildcard flow/*.tcl))

$(LAYOUT_RESULTS)/inputs.sha256: $(SYNTH_NETLIST) content-changed
	@$(call content_stamp,$(SYNTH_NETLIST) $(SDC_FILES) $(LAYOUT_SCRIPTS))

$(LAYOUT_RESULTS)/1_2_yosys.v: $(LAYOUT_RESULTS)/inputs.sha256
	mkdir -p $(LAYOUT_RESULTS)
	echo 7142.8 > $(LAYOUT_RESULTS)/clock_period.txt
	touch $(LAYOUT_RESULTS)/1_1_yosys_canonicalize.rtlil
	cp $(SDC_FUNC) $(LAYOUT_RESULTS)/1_2_yosys.sdc
	cp $(SYNTH_NETLIST) $@

# A stage database as DEF, for the open tools and the checks
%.def: %.odb
	echo 'read_db $<; write_def $@' > $@.tcl
	$(LAYOUT_RUN) $@.tcl > $@.log 2>&1 || (tail -20 $@.log; exit 1)
	rm -f $@.tcl

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

# Placement reports: setup at the slow corner, hold at the fast one
PLACE_REPORT = \
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath flow/place_report.tcl) RACON_CORNER=slow \
	  RACON_SDC=$(SDC_FUNC) RACON_REPORT=$(abspath $(FLOW_BUILD))/place_slow.txt > $(FLOW_BUILD)/place_slow.log 2>&1 && \
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath flow/place_report.tcl) RACON_CORNER=fast \
	  RACON_SDC=$(SDC_FUNC) RACON_REPORT=$(abspath $(FLOW_BUILD))/place_fast.txt > $(FLOW_BUILD)/place_fast.log 2>&1 && \
	cat $(FLOW_BUILD)/place_slow.txt $(FLOW_BUILD)/place_fast.txt

# Constraint, memory and supply checks on the placed design, one mode a run;
# read_sdc warnings about names that match nothing fail the run too.
CI_CHECKS = ci_checks() { \
	  for mode in func shift bist; do \
	    $(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath flow/ci_checks.tcl) RACON_MODE=$$mode \
	      RACON_ODB=$$1 RACON_CI_DIR=$$2 > $$2/ci_$$mode.log 2>&1 || \
	      { grep 'ci_checks' $$2/ci_$$mode.log; return 1; }; \
	    if grep -E '\[WARNING STA-[0-9]+\] .*(there is no|not found|matches nothing|not a valid|is dropped|left out|no path can end)' $$2/ci_$$mode.log; then \
	      echo "ci_checks: $$mode constraints name objects that do not exist"; return 1; fi; \
	  done; \
	  echo "ci_checks: every mode passes"; }; ci_checks

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real build folder with its inputs one level below. The
# arguments are the netlist, then optionally the job folder below the flow
# build, the thread count and the wall budget in seconds.
EQUIVALENCE_LIBS = $(foreach lib,$(SLOW_LIBS),$(realpath $(lib)))

EQUIVALENCE_CHECK = equivalence_check() { \
	  mkdir -p $(FLOW_BUILD)/$${2:-equivalence} && folder=$$(realpath $(FLOW_BUILD)/$${2:-equivalence}) && \
	  rm -rf $$folder/* && mkdir -p $$folder/in && \
	  TMPDIR=/tmp $(GATESYN) ref --top racon_top -G TAPS=$(RACON_TAPS) --remove-port scan_out --all-boxes $${3:+--threads $$3} \
	    $(foreach lib,$(EQUIVALENCE_LIBS),--lib $(lib)) -o $$folder/in/reference.v \
	    --findings $$folder/in/findings.txt $$(cat $(SYNTH_DIR)/files.f) > $$folder/reference.log 2>&1 && \
	  cp $$1 $$folder/in/netlist.v && \
	  cp -r $$(realpath $(SYNTH_DIR))/stages $$folder/in/stages && \
	  { echo "input_paths:"; \
	    echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	    echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	    echo "verilog_design1_top: 'racon_top'"; \
	    echo "verilog_design2_top: 'racon_top'"; \
	    echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIVALENCE_LIBS)))]"; \
	    echo "mode: replace"; \
	    echo "golden_x: free"; \
	    echo "coarse_cells: true"; \
	    echo "clock: [core_clk, adc_clk, ring_clk]"; \
	    echo "control_rule: off"; \
	    echo "constants: {scan_en: 0}"; \
	    echo "hints: ['in/stages']"; \
	    echo "report_json: report.json"; \
	    echo "log_file: eqcheck.log"; \
	    echo "threads: $${3:-$(EQUIVALENCE_THREADS)}"; \
	    echo "budget_wall_s: $${4:-1800}"; } > $$folder/job.yaml && \
	  cd $$folder && $(EQCHECK) --config job.yaml; }; equivalence_check

comma := ,
space := $(empty) $(empty)

# Routed netlist in the sign-off, and the same with a planted fault. The
# fault is seen only where the job ends not equivalent (exit 1) and its
# report gives the register that the fault reaches as a failing point; no
# answer (exit 2) is not a catch.
export EQUIVALENCE_FAILING = import json, re, sys; \
  failing = json.load(open(sys.argv[1]))["diagnosis"]["failing"]; \
  sys.exit(not any(re.match(re.escape(sys.argv[2]) + r"([$$:]|$$)", point["candidate"]) for point in failing))

equivalence_final = $(EQUIVALENCE_CHECK) $(1) $(2) $(EQUIVALENCE_FINAL_THREADS) $(EQUIVALENCE_FINAL_BUDGET_S)

equivalence_final_fault = { ( $(call equivalence_final,$(1),$(2)) ) > $(FLOW_BUILD)/$(2).log 2>&1; status=$$?; \
	  grep -E 'Verdict|Found difference|suspect' $(FLOW_BUILD)/$(2).log; \
	  if [ $$status -ne 1 ]; then echo "equivalence: the planted fault ended with exit $$status, not 1"; false; \
	  elif ! python3 -c "$$EQUIVALENCE_FAILING" $(FLOW_BUILD)/$(2)/report.json "$(3)"; then \
	    echo "equivalence: the report does not give $(3) as a failing point"; false; \
	  else echo "equivalence: the planted fault was reported at $(3)"; fi; }

# A clock gate copy that the functional copy keeps is judged by exit 1 with
# a failing point, or by exit 2 with the copy among the registers without a
# partner. Exit 0 or any other end, the report missing included, fails.
export EQUIVALENCE_UNPROVED = import json, sys; \
  report = json.load(open(sys.argv[1])); diagnosis = report.get("diagnosis", {}); \
  unmatched = {item["register"] for item in diagnosis.get("unmatched", []) if item["design"] == "candidate"}; \
  sys.exit(not (report["exit_code"] == 1 and diagnosis.get("failing") or report["exit_code"] == 2 and sys.argv[2] in unmatched))

equivalence_final_copy_fault = { ( $(call equivalence_final,$(1),$(2)) ) > $(FLOW_BUILD)/$(2).log 2>&1; status=$$?; \
	  grep -E 'Verdict|Found difference|suspect|without partner' $(FLOW_BUILD)/$(2).log; \
	  if [ $$status -ne 1 ] && [ $$status -ne 2 ]; then echo "equivalence: the kept copy ended with exit $$status"; false; \
	  elif ! python3 -c "$$EQUIVALENCE_UNPROVED" $(FLOW_BUILD)/$(2)/report.json "$(3)"; then \
	    echo "equivalence: the report does not hold the kept copy $(3) against the proof"; false; \
	  else echo "equivalence: the kept copy $(3) stopped the proof (exit $$status)"; fi; }

# ----------------------------------------------------------------------------
# Synthesis of the patched sources for an ECO
# ----------------------------------------------------------------------------

# The patched copy of rtl/ is synthesized exactly as the release is: same
# script, libraries, constraints, register policy and thread count.
ECO_BUILD         ?= build/eco
ECO_RTL_DIR        = $(ECO_BUILD)/src/rtl
ECO_SYNTH_DIR      = $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST  = $(ECO_SYNTH_DIR)/racon_top.v
ECO_RTL_LISTED     = $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(shell grep -v '^\s*\(#\|$$\)' $(ECO_RTL_DIR)/files.f 2>/dev/null))
ECO_RTL_FILES      = $(filter-out $(ECO_RTL_LISTED),$(sort $(wildcard $(ECO_RTL_DIR)/*.sv))) $(ECO_RTL_LISTED)

$(ECO_SYNTH_DIR)/inputs.sha256: content-changed
	@test -s $(ECO_RTL_DIR)/files.f || { echo "eco synthesis: no patched sources in $(ECO_RTL_DIR)"; exit 1; }
	@$(call content_stamp,$(ECO_RTL_FILES) $(SDC_FILES) tools/synth.tcl)

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha256
	rm -rf $(ECO_SYNTH_DIR)/rtl $(ECO_SYNTH_DIR)/stages && mkdir -p $(ECO_SYNTH_DIR)/rtl
	cp $(ECO_RTL_FILES) $(ECO_SYNTH_DIR)/rtl/
	printf '$(abspath $(ECO_SYNTH_DIR))/rtl/%s\n' $(notdir $(ECO_RTL_FILES)) > $(ECO_SYNTH_DIR)/files.f
	TMPDIR=/tmp $(GATESYN) tools/synth.tcl $(ECO_SYNTH_DIR) $(SDC_FUNC) $(ECO_SYNTH_DIR)/files.f $(RACON_TAPS) $(SYNTH_THREADS) \
	  > $(ECO_SYNTH_DIR)/synth.log 2>&1 || (tail -30 $(ECO_SYNTH_DIR)/synth.log; exit 1)
	grep -E 'FLOW-040|PROOF-001' $(ECO_SYNTH_DIR)/synth.log
	cat $(ECO_SYNTH_DIR)/cell_count.txt
