# ============================================================================
# flow.mk
# Synthesis, layout, check and hand-off targets
# ============================================================================

# Scripts of the stages after placement; a change to one of them restarts
# the flow at its stage alone.
CTS_SCRIPTS        = flow/clock_gates.tcl flow/cluster.tcl flow/cts_post.tcl flow/modes.tcl
ROUTE_SCRIPTS      = flow/global_route_pre.tcl flow/global_route_post.tcl flow/route_hold.tcl flow/modes.tcl
LATE_STAGE_SCRIPTS = $(CTS_SCRIPTS) $(ROUTE_SCRIPTS)

include tools/flow.mk

.PHONY: synth floorplan place cts route final final-files layout layout-checks skew-check bist-enable-check bist-enable-fault ir-maps grid-check density-check antenna-strict drc-extra check-faults ci-flow equivalence timing-reports views

# ----------------------------------------------------------------------------
# Kit views, checks and pictures
# ----------------------------------------------------------------------------

PLATFORM_DIR_IHP = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR_IHP     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAMES       = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist \
                   RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
LAYOUT_LEFS      = $(PLATFORM_DIR_IHP)/lef/sg13g2_tech.lef $(PLATFORM_DIR_IHP)/lef/sg13g2_stdcell.lef \
                   $(PLATFORM_DIR_IHP)/lef/sg13g2_io.lef $(PLATFORM_DIR_IHP)/lef/bondpad_70x70.lef \
                   $(foreach sram,$(SRAM_NAMES),$(SRAM_DIR_IHP)/lef/$(sram).lef)
SLOW_LIBS        = $(PLATFORM_DIR_IHP)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(PLATFORM_DIR_IHP)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                   $(foreach sram,$(SRAM_NAMES),$(SRAM_DIR_IHP)/lib/$(sram)_slow_1p08V_125C.lib)
TYP_LIBS         = $(PLATFORM_DIR_IHP)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                   $(PLATFORM_DIR_IHP)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                   $(foreach sram,$(SRAM_NAMES),$(SRAM_DIR_IHP)/lib/$(sram)_typ_1p20V_25C.lib)
FAST_LIBS        = $(PLATFORM_DIR_IHP)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                   $(PLATFORM_DIR_IHP)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                   $(foreach sram,$(SRAM_NAMES),$(SRAM_DIR_IHP)/lib/$(sram)_fast_1p32V_m55C.lib)

FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --config flow/config.mk --taps $(RACON_TAPS)

# Layout picture by the open layout tool, which reads DEF
LAYOUT_IMAGE = layout_image() { \
	  RACON_LEFS="$(LAYOUT_LEFS)" RACON_DEF=$$1 RACON_PNG=$$2 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -gui $(abspath flow/layout_image.tcl) > $$2.log 2>&1 && test -s $$2; }; layout_image

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(SYNTH_NETLIST)

# ----------------------------------------------------------------------------
# Floorplan and placement
# ----------------------------------------------------------------------------

floorplan: $(LAYOUT_RESULTS)/1_2_yosys.v
	$(LAYOUT_MAKE) floorplan
	$(MAKE) -f flow.mk $(LAYOUT_RESULTS)/2_floorplan.def
	$(FLOORPLAN_CHECK) --def $(LAYOUT_RESULTS)/2_floorplan.def --stage floorplan

place: $(LAYOUT_RESULTS)/1_2_yosys.v
	$(LAYOUT_MAKE) place
	$(MAKE) -f flow.mk $(foreach stage,2_floorplan 3_3_place_gp 3_place,$(LAYOUT_RESULTS)/$(stage).def)
	$(PLACE_REPORT)
	$(LAYOUT_IMAGE) $(LAYOUT_RESULTS)/3_place.def $(abspath $(FLOW_BUILD))/place.png
	$(FLOORPLAN_CHECK) --def $(LAYOUT_RESULTS)/3_place.def --stage place

# ----------------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------------

# Each stage keeps its database, and each late stage a fingerprint of its
# scripts' content. A stage whose fingerprint has changed is cleared, so
# that it and the stages after it run again.
restart_stage = sum=$$(cat $(3) | sha256sum | cut -c1-64); stamp=$(LAYOUT_RESULTS)/$(1)_scripts.sha256; \
	if [ -f $(LAYOUT_RESULTS)/$(2) ] && [ "$$(cat $$stamp 2>/dev/null)" != "$$sum" ]; then \
	  echo "$(1) scripts changed: the flow restarts there"; \
	  $(LAYOUT_MAKE) $(if $(filter cts,$(1)),clean_cts) clean_route clean_finish; fi; \
	mkdir -p $(LAYOUT_RESULTS) && echo $$sum > $$stamp

cts: $(LAYOUT_RESULTS)/1_2_yosys.v
	$(call restart_stage,cts,4_1_cts.odb,$(CTS_SCRIPTS))
	$(LAYOUT_MAKE) cts

route: cts
	$(call restart_stage,route,5_1_grt.odb,$(ROUTE_SCRIPTS))
	$(LAYOUT_MAKE) route

# ----------------------------------------------------------------------------
# Final layout, seal ring and fill
# ----------------------------------------------------------------------------

FINAL_DIR   = $(FLOW_BUILD)/final
FINAL_DEF   = $(FINAL_DIR)/racon_top.def
FINAL_GDS   = $(FINAL_DIR)/racon_top.gds
FINAL_SPEF  = $(FINAL_DIR)/racon_top.spef
FINAL_ODB   = $(LAYOUT_RESULTS)/6_final.odb
KIT_SCRIPTS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KIT_LAYOUT  = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz

# The kit's seal ring script takes the die height as its width. Its fill
# script runs without the Activ and poly step, which takes far too long on
# a die of this size. scripts/activ_fill.py fills Activ and poly and tops
# up the metal fill in the narrow spaces that the kit's fill leaves.
final: route
	$(LAYOUT_MAKE) finish
	$(MAKE) --no-print-directory -f flow.mk final-files

# The files of a finished layout, also of one that an ECO finished
final-files:
	mkdir -p $(FINAL_DIR)
	cp $(LAYOUT_RESULTS)/6_final.def $(FINAL_DEF)
	cp $(LAYOUT_RESULTS)/6_final.v $(FINAL_DIR)/racon_top.v
	cp $(LAYOUT_RESULTS)/6_final.spef $(FINAL_SPEF)
	size=$$(awk '/^DIEAREA/ { print $$8 / 1000.0, $$7 / 1000.0; exit }' $(FINAL_DEF)) && \
	$(KIT_LAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd input=$(LAYOUT_RESULTS)/6_final.gds \
	  -rd width=$${size% *} -rd height=$${size#* } -rd output=$(FINAL_DIR)/sealed.gds > $(FINAL_DIR)/sealring.log 2>&1
	$(KIT_LAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$(FINAL_DIR)/metal_filled.gds -rd no_activ \
	  $(FINAL_DIR)/sealed.gds > $(FINAL_DIR)/filler.log 2>&1
	$(PYTHON_EXE) scripts/activ_fill.py --gds $(FINAL_DIR)/metal_filled.gds --output $(FINAL_GDS) \
	  > $(FINAL_DIR)/activ_fill.log 2>&1
	rm -f $(FINAL_DIR)/sealed.gds $(FINAL_DIR)/metal_filled.gds
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath flow/final_timing.tcl) \
	  RACON_REPORT=$(abspath $(FLOW_BUILD))/final_timing.txt > $(FLOW_BUILD)/final_timing.log 2>&1
	cat $(FLOW_BUILD)/final_timing.txt

# ----------------------------------------------------------------------------
# Checks on the final layout
# ----------------------------------------------------------------------------

SKEW_LIMIT = 0.7
CHECK_DIR  = $(FLOW_BUILD)

# The corner's copy of the final extraction, its wire capacitance scaled as
# sign-off scales it (x1.12 slow, x0.88 fast); the timer scripts stop on a
# copy whose unit is not their corner's scale.
CORNER_SPEF = corner_spef() { tclsh scripts/corner_parasitics.tcl $$1 $(FINAL_SPEF) $$2 \
	  || { echo "corner copy of $(FINAL_SPEF) not written for $$1"; return 1; }; }; corner_spef
corner_libs = $(if $(filter slow,$(1)),$(SLOW_LIBS),$(if $(filter typ,$(1)),$(TYP_LIBS),$(FAST_LIBS)))

# Core clock skew over every sink, one corner a session as sign-off times,
# each on its corner's copy of the extraction (SKEW_SPEF names another
# extraction for the check's own fault)
SKEW_CORNERS = slow typ fast
SKEW_SPEF    =
SKEW_RUN = skew_run() { \
	  RACON_LEFS="$(LAYOUT_LEFS)" RACON_LIBS="$$2" RACON_DEF=$(FINAL_DEF) RACON_SPEF=$$3 \
	  RACON_SDC=$(SDC_FUNC) RACON_CORNER=$$1 RACON_SKEW_LIMIT=$(SKEW_LIMIT) \
	  RACON_REPORT=$(abspath $(CHECK_DIR))/skew_$$1.txt \
	  openroad -no_splash -exit scripts/check_clock_skew.tcl > $(CHECK_DIR)/skew_$$1.log 2>&1; \
	  status=$$?; grep '^check_clock_skew' $(CHECK_DIR)/skew_$$1.log || tail -5 $(CHECK_DIR)/skew_$$1.log; \
	  return $$status; }; skew_run

skew-check:
	@mkdir -p $(CHECK_DIR); \
	$(foreach corner,$(SKEW_CORNERS), \
	  spef=$(if $(SKEW_SPEF),$(SKEW_SPEF),$(CHECK_DIR)/racon_top_$(corner).spef); \
	  $(if $(SKEW_SPEF),,$(CORNER_SPEF) $(corner) $$spef || exit 1;) \
	  $(SKEW_RUN) $(corner) "$(call corner_libs,$(corner))" $$spef || exit 1;) \
	rm -f $(foreach corner,$(SKEW_CORNERS),$(CHECK_DIR)/racon_top_$(corner).spef)

# TopMetal2 spacing of wide lines in the supply grid (TM2.bR)
grid-check:
	python3 scripts/check_topmetal2_spacing.py --def $(FINAL_DEF)

# Metal, Activ and poly density by the kit's deck
density-check:
	rm -rf $(FLOW_BUILD)/density && mkdir -p $(FLOW_BUILD)/density
	cd $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc && \
	  PDK=ihp-sg13g2 $(PYTHON_EXE) run_drc.py --path=$(abspath $(FINAL_GDS)) --topcell=racon_top \
	  --run_dir=$(abspath $(FLOW_BUILD))/density --density_only --density_thr=$(LAYOUT_THREADS) \
	  > $(abspath $(FLOW_BUILD))/density/density.log 2>&1
	python3 scripts/check_density_report.py $(FLOW_BUILD)/density

layout-checks: skew-check bist-enable-check grid-check density-check

# Hand-off views of the final layout, each held against its reference. A
# model that differs from flat timing fails the target once every view is
# written. The parasitics of every view are those that sign-off extracted
# from the same DEF, taken from the sign-off run's folder.
VIEWS_DIR     = $(FLOW_BUILD)/views
VIEWS_SIGNOFF = build/signoff/racon
VIEWS_LEFS    = $(firstword $(LAYOUT_LEFS)) $(VIEWS_DIR)/racon_top.lef
VIEWS_CORNERS = slow=slow_1p08V_125C typ=typ_1p20V_25C fast=fast_1p32V_m40C
views_libs    = $(if $(filter slow,$(1)),$(SLOW_LIBS),$(if $(filter typ,$(1)),$(TYP_LIBS),$(FAST_LIBS)))
VIEWS_SPEF    = views_spef() { python3 scripts/views_parasitics.py --def $(FINAL_DEF) --gds $(FINAL_GDS) \
	  $(foreach corner,$(VIEWS_CORNERS),--corner $(corner)) "$$@"; }; views_spef

views:
	rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)/faults
	cp $(FINAL_GDS) $(VIEWS_DIR)/racon_top.gds
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath flow/views_abstract.tcl) RACON_ODB=$(abspath $(FINAL_ODB)) \
	  RACON_LEF=$(abspath $(VIEWS_DIR))/racon_top.lef > $(VIEWS_DIR)/abstract.log 2>&1
	grep -q '^MACRO racon_top' $(VIEWS_DIR)/racon_top.lef
	python3 scripts/check_lef_pins.py --def $(FINAL_DEF) --lef $(VIEWS_DIR)/racon_top.lef
	for kind in shift layer rename drop; do \
	  python3 tests/cases/views/lef_fault.py $$kind $(VIEWS_DIR)/racon_top.lef $(VIEWS_DIR)/faults/$$kind.lef || exit 1; \
	  if python3 scripts/check_lef_pins.py --def $(FINAL_DEF) --lef $(VIEWS_DIR)/faults/$$kind.lef > $(VIEWS_DIR)/faults/$$kind.log; then \
	    echo "views: the pin check passed a planted $$kind"; exit 1; fi; \
	done
	$(VIEWS_SPEF) --signoff $(VIEWS_SIGNOFF) --output-dir $(VIEWS_DIR)
	{ cat $(FINAL_DEF); echo '# planted'; } > $(VIEWS_DIR)/faults/racon_top.def
	if $(VIEWS_SPEF) --signoff $(VIEWS_SIGNOFF) --def $(VIEWS_DIR)/faults/racon_top.def \
	  --output-dir $(VIEWS_DIR)/faults/parasitics > $(VIEWS_DIR)/faults/parasitics_def.log 2>&1; then \
	  echo "views: sign-off's parasitics were taken for a DEF that sign-off did not read"; exit 1; fi
	grep 'is not the DEF that sign-off read' $(VIEWS_DIR)/faults/parasitics_def.log
	rm -rf $(VIEWS_DIR)/faults/signoff && mkdir -p $(VIEWS_DIR)/faults/signoff/parasitics
	cp $(VIEWS_SIGNOFF)/report.json $(VIEWS_DIR)/faults/signoff/
	$(foreach corner,$(wordlist 2,9,$(VIEWS_CORNERS)),ln -s $(abspath $(VIEWS_SIGNOFF))/parasitics/$(word 2,$(subst =, ,$(corner))).spef \
	  $(VIEWS_DIR)/faults/signoff/parasitics/;)
	if $(VIEWS_SPEF) --signoff $(VIEWS_DIR)/faults/signoff --output-dir $(VIEWS_DIR)/faults/parasitics \
	  > $(VIEWS_DIR)/faults/parasitics_missing.log 2>&1; then \
	  echo "views: sign-off's parasitics were taken with one corner missing"; exit 1; fi
	grep '$(word 2,$(subst =, ,$(firstword $(VIEWS_CORNERS)))).spef is missing' $(VIEWS_DIR)/faults/parasitics_missing.log
	RACON_LEFS="$(LAYOUT_LEFS)" RACON_LIBS="$(TYP_LIBS)" RACON_DEF=$(FINAL_DEF) \
	  RACON_NETLIST=$(VIEWS_DIR)/racon_top.v RACON_NETLIST_PHYSICAL=$(VIEWS_DIR)/racon_top_physical.v \
	  $(LAYOUT_RUN) scripts/views_netlist.tcl > $(VIEWS_DIR)/netlist.log 2>&1 || { tail -5 $(VIEWS_DIR)/netlist.log; exit 1; }
	@components=$$(awk '/^COMPONENTS/ { print $$2; exit }' $(FINAL_DEF)); \
	physical=$$(sed -n 's/^views_netlist: .*, \([0-9]*\) of them physical$$/\1/p' $(VIEWS_DIR)/netlist.log); \
	count() { grep -cE '^ +[A-Za-z_][A-Za-z0-9_]* +[^ ]+ +\(' $$1; }; \
	echo "views: $$(count $(VIEWS_DIR)/racon_top_physical.v) and $$(count $(VIEWS_DIR)/racon_top.v) instances written," \
	  "$$components in the DEF, $$physical of them physical"; \
	test -n "$$physical" && test "$$(count $(VIEWS_DIR)/racon_top_physical.v)" = "$$components" && \
	  test "$$(count $(VIEWS_DIR)/racon_top.v)" = "$$((components - physical))" || exit 1; \
	awk '!done && /^ +[A-Za-z_][A-Za-z0-9_]* +[^ ]+ +\(/ { done = 1; next } { print }' $(VIEWS_DIR)/racon_top.v \
	  > $(VIEWS_DIR)/faults/racon_top.v; \
	if test "$$(count $(VIEWS_DIR)/faults/racon_top.v)" = "$$((components - physical))"; then \
	  echo "views: the instance count passed a netlist with one instance left out"; exit 1; fi
	for mode in func shift bist; do \
	  for pass in source written; do \
	    env RACON_LEFS="$(LAYOUT_LEFS)" RACON_LIBS="$(SLOW_LIBS)" RACON_DEF=$(FINAL_DEF) RACON_SPEF=$(VIEWS_DIR)/racon_top_slow.spef \
	    RACON_SDC=constraints/racon_$$mode.sdc RACON_OUTPUT=$(VIEWS_DIR)/racon_top_$$mode.sdc \
	    RACON_REPORT=$(VIEWS_DIR)/sdc_$${mode}_$$pass.tsv $$([ $$pass = written ] && echo RACON_WRITTEN=$(VIEWS_DIR)/racon_top_$$mode.sdc) \
	    $(LAYOUT_RUN) scripts/views_sdc.tcl > $(VIEWS_DIR)/sdc_$${mode}_$$pass.log 2>&1 \
	      || { tail -5 $(VIEWS_DIR)/sdc_$${mode}_$$pass.log; exit 1; }; \
	  done; \
	  cmp $(VIEWS_DIR)/sdc_$${mode}_source.tsv $(VIEWS_DIR)/sdc_$${mode}_written.tsv \
	    || { echo "views: $$mode constraints time differently once written"; exit 1; }; \
	  echo "views: $$mode constraints read back, $$(wc -l < $(VIEWS_DIR)/sdc_$${mode}_written.tsv) clock group checks equal"; \
	done
	sed '0,/^set_clock_uncertainty -setup 0.2000 core_clk$$/s//set_clock_uncertainty -setup 0.3000 core_clk/' \
	  $(VIEWS_DIR)/racon_top_func.sdc > $(VIEWS_DIR)/faults/func.sdc
	RACON_LEFS="$(LAYOUT_LEFS)" RACON_LIBS="$(SLOW_LIBS)" RACON_DEF=$(FINAL_DEF) RACON_SPEF=$(VIEWS_DIR)/racon_top_slow.spef \
	  RACON_WRITTEN=$(VIEWS_DIR)/faults/func.sdc RACON_REPORT=$(VIEWS_DIR)/faults/sdc_func.tsv \
	  $(LAYOUT_RUN) scripts/views_sdc.tcl > $(VIEWS_DIR)/faults/sdc_func.log 2>&1
	if cmp -s $(VIEWS_DIR)/sdc_func_source.tsv $(VIEWS_DIR)/faults/sdc_func.tsv; then \
	  echo "views: the constraint read-back passed a planted uncertainty"; exit 1; fi
	$(foreach corner,slow typ fast, \
	  RACON_LEFS="$(LAYOUT_LEFS)" RACON_LIBS="$(call views_libs,$(corner))" RACON_DEF=$(FINAL_DEF) \
	  RACON_SPEF=$(VIEWS_DIR)/racon_top_$(corner).spef RACON_SDC=$(SDC_FUNC) RACON_CORNER=$(corner) \
	  RACON_MODEL=$(VIEWS_DIR)/racon_top_$(corner).lib RACON_REPORT=$(VIEWS_DIR)/ports_flat_$(corner).tsv \
	  RACON_REPORT_UNDERATED=$(VIEWS_DIR)/ports_underated_$(corner).tsv RACON_FORWARDED=$(VIEWS_DIR)/forwarded_$(corner).tsv \
	  $(LAYOUT_RUN) scripts/views_timing_model.tcl > $(VIEWS_DIR)/model_$(corner).log 2>&1 \
	  || { tail -5 $(VIEWS_DIR)/model_$(corner).log; exit 1; }; \
	  cp $(VIEWS_DIR)/racon_top_$(corner).lib $(VIEWS_DIR)/faults/racon_top_$(corner)_unclocked.lib; \
	  python3 scripts/model_forwarded_clock.py --model $(VIEWS_DIR)/racon_top_$(corner).lib \
	    --table $(VIEWS_DIR)/forwarded_$(corner).tsv || exit 1; \
	  RACON_LEFS="$(VIEWS_LEFS)" RACON_MODEL=$(VIEWS_DIR)/racon_top_$(corner).lib RACON_REPORT=$(VIEWS_DIR)/ports_model_$(corner).tsv \
	  $(LAYOUT_RUN) scripts/views_model_check.tcl > $(VIEWS_DIR)/model_check_$(corner).log 2>&1 \
	  || { tail -5 $(VIEWS_DIR)/model_check_$(corner).log; exit 1; };)
	awk 'NR == 2 { $$4 += 0.1 } { print }' OFS='\t' $(VIEWS_DIR)/ports_flat_slow.tsv > $(VIEWS_DIR)/faults/ports_model.tsv
	python3 scripts/compare_port_timing.py --corner planted --model $(VIEWS_DIR)/ports_flat_slow.tsv \
	  --flat $(VIEWS_DIR)/ports_flat_slow.tsv --flat-underated $(VIEWS_DIR)/ports_underated_slow.tsv \
	  --output $(VIEWS_DIR)/faults/ports_same.txt > /dev/null
	if python3 scripts/compare_port_timing.py --corner planted --model $(VIEWS_DIR)/faults/ports_model.tsv \
	  --flat $(VIEWS_DIR)/ports_flat_slow.tsv --flat-underated $(VIEWS_DIR)/ports_underated_slow.tsv \
	  --output $(VIEWS_DIR)/faults/ports_planted.txt > $(VIEWS_DIR)/faults/ports_planted.log; then \
	  echo "views: the model comparison passed a planted slack"; exit 1; fi
	cp $(VIEWS_DIR)/racon_top_slow.lib $(VIEWS_DIR)/faults/racon_top_slow_twice.lib
	if python3 scripts/model_forwarded_clock.py --model $(VIEWS_DIR)/faults/racon_top_slow_twice.lib \
	  --table $(VIEWS_DIR)/forwarded_slow.tsv > $(VIEWS_DIR)/faults/forwarded_twice.log; then \
	  echo "views: the forwarded clock's arc was added twice to one model"; exit 1; fi
	RACON_LEFS="$(VIEWS_LEFS)" RACON_MODEL=$(VIEWS_DIR)/faults/racon_top_slow_unclocked.lib \
	  RACON_REPORT=$(VIEWS_DIR)/faults/ports_unclocked.tsv \
	  $(LAYOUT_RUN) scripts/views_model_check.tcl > $(VIEWS_DIR)/faults/model_check_unclocked.log 2>&1
	if python3 scripts/compare_port_timing.py --corner planted --model $(VIEWS_DIR)/faults/ports_unclocked.tsv \
	  --flat $(VIEWS_DIR)/ports_flat_slow.tsv --flat-underated $(VIEWS_DIR)/ports_underated_slow.tsv \
	  --output $(VIEWS_DIR)/faults/ports_unclocked.txt > $(VIEWS_DIR)/faults/ports_unclocked.log; then \
	  echo "views: the model comparison passed a model without the forwarded clock's arc"; exit 1; fi
	python3 tests/cases/views/model_fault.py adc_iq 0.010 $(VIEWS_DIR)/racon_top_slow.lib \
	  $(VIEWS_DIR)/faults/racon_top_slow_optimistic.lib
	RACON_LEFS="$(VIEWS_LEFS)" RACON_MODEL=$(VIEWS_DIR)/faults/racon_top_slow_optimistic.lib \
	  RACON_REPORT=$(VIEWS_DIR)/faults/ports_optimistic.tsv \
	  $(LAYOUT_RUN) scripts/views_model_check.tcl > $(VIEWS_DIR)/faults/model_check_optimistic.log 2>&1
	if python3 scripts/compare_port_timing.py --corner planted --model $(VIEWS_DIR)/faults/ports_optimistic.tsv \
	  --flat $(VIEWS_DIR)/ports_flat_slow.tsv --flat-underated $(VIEWS_DIR)/ports_underated_slow.tsv \
	  --output $(VIEWS_DIR)/faults/ports_optimistic.txt > $(VIEWS_DIR)/faults/ports_optimistic.log; then \
	  echo "views: the model comparison passed a model 10 ps optimistic on adc_iq setup"; exit 1; fi
	grep '^compare_port_timing: planted ' $(VIEWS_DIR)/faults/ports_optimistic.log
	test "$$(grep -c '^compare_port_timing: planted adc_iq setup: .*, optimistic$$' $(VIEWS_DIR)/faults/ports_optimistic.log)" = 1
	test "$$(grep -c '^compare_port_timing: planted ' $(VIEWS_DIR)/faults/ports_optimistic.log)" = 1
	@status=0; for corner in slow typ fast; do \
	  python3 scripts/compare_port_timing.py --corner $$corner --model $(VIEWS_DIR)/ports_model_$$corner.tsv \
	    --flat $(VIEWS_DIR)/ports_flat_$$corner.tsv --flat-underated $(VIEWS_DIR)/ports_underated_$$corner.tsv \
	    --output $(VIEWS_DIR)/model_$$corner.txt || status=1; \
	done; exit $$status

# The stricter antenna deck counts a diode only where a layer at or below
# the one etched joins it. It runs on one layout at a time, for an hour or
# less, so it is not part of every layout.
ANTENNA_DIR = $(FLOW_BUILD)/antenna
KIT_DECKS   = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

antenna-strict:
	rm -rf $(ANTENNA_DIR) && mkdir -p $(ANTENNA_DIR)
	python3 scripts/strict_antenna.py --deck $(KIT_DECKS)/antenna.drc --output $(ANTENNA_DIR)/strict.drc
	klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $(FINAL_GDS)) -rd topcell=racon_top \
	  -rd report=$(abspath $(ANTENNA_DIR))/antenna.lyrdb -rd threads=$(LAYOUT_THREADS) \
	  > $(ANTENNA_DIR)/antenna.log 2>&1
	python3 scripts/count_markers.py --name antenna-strict $(ANTENNA_DIR)/antenna.lyrdb

# The kit's extra DRC rules, which the sign-off leaves out above 10,000
# cells even at a release, run by the sign-off's own drc check from a copy
# of the configuration that turns them on.
# DRC_EXTRA_SOURCE names the configuration to copy, the ECO's for its layout.
DRC_EXTRA_CONFIG  = $(FLOW_BUILD)/racon_drc_extra.toml
DRC_EXTRA_SOURCE ?= signoff/racon.toml
DRC_EXTRA_OUT    ?= build/signoff/drc_extra

drc-extra:
	sed 's/^extra_rules = false$$/extra_rules = true/' $(DRC_EXTRA_SOURCE) > $(DRC_EXTRA_CONFIG)
	grep -q '^extra_rules = true$$' $(DRC_EXTRA_CONFIG)
	signoff run $(DRC_EXTRA_CONFIG) --only drc --out $(DRC_EXTRA_OUT)

# The switch of every memory BIST enable at 140 MHz (mode bist_switch),
# setup and hold at the slow and the fast corner, one session a corner on
# its corner's copy of the extraction. BIST_ENABLE_PLANT_NS plants a delay
# on one enable net, for the check's own fault.
BIST_ENABLE_CORNERS  = slow fast
BIST_ENABLE_PLANT_NS =

bist-enable-check:
	@mkdir -p $(CHECK_DIR); \
	$(foreach corner,$(BIST_ENABLE_CORNERS), \
	  spef=$(CHECK_DIR)/racon_top_enable_$(corner).spef; \
	  $(CORNER_SPEF) $(corner) $$spef || exit 1; \
	  RACON_LEFS="$(LAYOUT_LEFS)" RACON_LIBS="$(call corner_libs,$(corner))" RACON_DEF=$(FINAL_DEF) RACON_SPEF=$$spef \
	  RACON_CORNER=$(corner) RACON_REPORT=$(abspath $(CHECK_DIR))/bist_enable_$(corner).txt \
	  $(if $(BIST_ENABLE_PLANT_NS),RACON_PLANT_NS=$(BIST_ENABLE_PLANT_NS)) \
	  openroad -no_splash -exit -threads 1 scripts/check_bist_enable.tcl > $(CHECK_DIR)/bist_enable_$(corner).log 2>&1; \
	  status=$$?; rm -f $$spef; \
	  grep '^check_bist_enable' $(CHECK_DIR)/bist_enable_$(corner).log || tail -5 $(CHECK_DIR)/bist_enable_$(corner).log; \
	  test $$status -eq 0 || exit 1;)

# The enable check must fail with 3 ns planted on one enable net at the
# slow corner, about twice the slack of the released layouts there
bist-enable-fault:
	@mkdir -p $(FAULT_DIR)
	@if $(MAKE) --no-print-directory -f flow.mk bist-enable-check BIST_ENABLE_CORNERS=slow BIST_ENABLE_PLANT_NS=3.0 \
	    CHECK_DIR=$(FAULT_DIR) > $(FAULT_DIR)/bist_enable.log 2>&1; then \
	  echo "bist-enable-fault: the enable check passed a delay of 3 ns planted on one enable net"; exit 1; fi
	@grep -q '^check_bist_enable: planted 3.0 ns' $(FAULT_DIR)/bist_enable_slow.log \
	  && grep -q '^check_bist_enable: FAIL .*setup slack -' $(FAULT_DIR)/bist_enable_slow.log \
	  || { echo "bist-enable-fault: the enable check failed for another cause"; tail -5 $(FAULT_DIR)/bist_enable_slow.log; exit 1; }
	@grep '^check_bist_enable' $(FAULT_DIR)/bist_enable_slow.log

# Full timing reports of every mode, one corner a session with the
# extraction scaled as sign-off scales it (capacitance x1.12 slow, x0.88
# fast). The modes of a corner run side by side.
TIMING_DIR   = $(FLOW_BUILD)/timing
TIMING_MODES = func shift bist bist_switch

timing-reports:
	rm -rf $(TIMING_DIR) && mkdir -p $(TIMING_DIR)
	@status=0; \
	for corner in slow typ fast; do \
	  case $$corner in \
	    slow) libs="$(SLOW_LIBS)"; sides="max min";; \
	    typ)  libs="$(TYP_LIBS)";  sides="max min";; \
	    fast) libs="$(FAST_LIBS)"; sides="min";; \
	  esac; \
	  spef=$(TIMING_DIR)/racon_top_$$corner.spef; \
	  $(CORNER_SPEF) $$corner $$spef || exit 1; \
	  pids=""; \
	  for mode in $(TIMING_MODES); do \
	    RACON_LEFS="$(LAYOUT_LEFS)" RACON_LIBS="$$libs signoff/views/bondpad_70x70_$$corner.lib" \
	    RACON_DEF=$(FINAL_DEF) RACON_SPEF=$$spef RACON_MODE=$$mode RACON_CORNER=$$corner RACON_SIDES="$$sides" \
	    RACON_REPORT=$(abspath $(TIMING_DIR))/$${mode}_$$corner.txt \
	    openroad -no_splash -exit -threads 1 scripts/report_timing.tcl > $(TIMING_DIR)/$${mode}_$$corner.log 2>&1 & \
	    pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	  for mode in $(TIMING_MODES); do \
	    grep '^report_timing' $(TIMING_DIR)/$${mode}_$$corner.log || tail -5 $(TIMING_DIR)/$${mode}_$$corner.log; \
	  done; \
	done; \
	exit $$status

# IR maps of both rails and the channel A strap table, from the ir folder of
# a sign-off output and the final DEF
IR_RUN   = build/signoff/racon
IR_LABEL =

ir-maps:
	python3 scripts/ir_map.py --ir-dir $(IR_RUN)/ir --def $(FINAL_DEF) --lef $(LAYOUT_LEFS) \
	  --label "$(IR_LABEL)" --out-dir doc/images
	python3 scripts/ir_channel.py --ir-dir $(IR_RUN)/ir --def $(FINAL_DEF) --lef $(LAYOUT_LEFS) \
	  --tech-lef $(PLATFORM_DIR_IHP)/lef/sg13g2_tech.lef

# Each layout check must fail on a fault planted in the final DEF.
FAULT_DIR = $(FLOW_BUILD)/faults

check-faults:
	mkdir -p $(FAULT_DIR)
	python3 tests/cases/layout/grid_fault.py $(FINAL_DEF) $(FAULT_DIR)/grid.def
	if python3 scripts/check_topmetal2_spacing.py --def $(FAULT_DIR)/grid.def; then \
	  echo "check-faults: the grid check passed a planted fault"; exit 1; fi
	RACON_LEFS="$(LAYOUT_LEFS)" RACON_DEF=$(FINAL_DEF) RACON_FAULT_DEF=$(FAULT_DIR)/skew.def \
	  openroad -no_splash -exit tests/cases/layout/clock_skew_fault.tcl > $(FAULT_DIR)/skew.log 2>&1
	if $(MAKE) --no-print-directory -f flow.mk skew-check FINAL_DEF=$(FAULT_DIR)/skew.def CHECK_DIR=$(FAULT_DIR); then \
	  echo "check-faults: the skew check passed a planted fault"; exit 1; fi
	if $(MAKE) --no-print-directory -f flow.mk skew-check SKEW_CORNERS=slow SKEW_SPEF=$(FINAL_SPEF) \
	    CHECK_DIR=$(FAULT_DIR) > $(FAULT_DIR)/skew_unscaled.log 2>&1; then \
	  echo "check-faults: the skew check passed on the unscaled extraction at the slow corner"; exit 1; fi
	grep -q 'carries \*C_UNIT 1 PF, and the slow corner reads the extraction scaled by 1.12' $(FAULT_DIR)/skew_slow.log \
	  || { echo "check-faults: the skew check failed on the unscaled extraction for another cause"; tail -5 $(FAULT_DIR)/skew_slow.log; exit 1; }
	if python3 scripts/count_markers.py --name antenna-strict tests/cases/layout/antenna_marker.lyrdb; then \
	  echo "check-faults: the marker count passed a planted marker"; exit 1; fi
	grep -v 'area(#{var}) / area' $(KIT_DECKS)/antenna.drc > $(FAULT_DIR)/antenna.drc
	if python3 scripts/strict_antenna.py --deck $(FAULT_DIR)/antenna.drc --output $(FAULT_DIR)/strict.drc; then \
	  echo "check-faults: the strict deck was written from a deck it does not match"; exit 1; fi
	$(MAKE) --no-print-directory -f flow.mk bist-enable-fault
	@echo "check-faults: every layout check failed on its fault"

# ----------------------------------------------------------------------------
# Placement to GDS
# ----------------------------------------------------------------------------

layout:
	start=$$(date +%s); \
	$(MAKE) -f flow.mk place final || exit 1; \
	$(LAYOUT_IMAGE) $(FINAL_DEF) $(abspath $(FLOW_BUILD))/final.png; \
	$(PYTHON_EXE) scripts/gds_image.py --gds $(FINAL_GDS) --layers $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp \
	  --output $(FLOW_BUILD)/final_gds.png > $(FLOW_BUILD)/final_gds.png.log 2>&1; \
	$(PYTHON_EXE) scripts/layout_picture.py --gds $(FINAL_GDS) --def $(FINAL_DEF) \
	  --output $(FLOW_BUILD)/layout_picture.png > $(FLOW_BUILD)/layout_picture.png.log 2>&1; \
	status=0; $(MAKE) -f flow.mk layout-checks > $(FLOW_BUILD)/layout_checks.log 2>&1 || status=1; \
	cat $(FLOW_BUILD)/layout_checks.log; \
	python3 scripts/layout_summary.py --build $(FLOW_BUILD) --results $(LAYOUT_RESULTS) --logs $(LAYOUT_LOGS) \
	  --reports $(LAYOUT_WORK)/reports/ihp-sg13g2/racon/base --seconds $$(( $$(date +%s) - start )); \
	exit $$status

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci-flow: $(LAYOUT_RESULTS)/1_2_yosys.v
	$(LAYOUT_MAKE) $(LAYOUT_RESULTS)/3_3_place_gp.odb
	mkdir -p $(FLOW_BUILD)/ci
	$(CI_CHECKS) $(LAYOUT_RESULTS)/3_3_place_gp.odb $(abspath $(FLOW_BUILD))/ci
	$(FLOORPLAN_CHECK) --def $(FLOW_BUILD)/ci/placed.def --stage place

equivalence: $(FLOW_BUILD)/ci/placed_functional.v
	$(EQUIVALENCE_CHECK) $(abspath $(FLOW_BUILD))/ci/placed_functional.v

# The final netlist against the RTL with scan held off. The copy that is
# compared keeps every cell with an output pin but the lockup latches, whose
# outputs reach only scan data pins, and the clock gate copies whose inputs
# trace to those of their originals (team tools page, section 9).
EQUIVALENCE_COPIES = $(FLOW_BUILD)/equivalence_copies

.PHONY: equivalence-final equivalence-final-fault equivalence-final-copy-fault

equivalence-final:
	mkdir -p $(EQUIVALENCE_COPIES)
	python3 scripts/equivalence_netlist.py $(FINAL_DIR)/racon_top.v $(EQUIVALENCE_COPIES)/final.v
	$(call equivalence_final,$(abspath $(EQUIVALENCE_COPIES))/final.v,equivalence_final)

# One AND of the final netlist made an OR, which the proof must report at
# the register that it drives
equivalence-final-fault:
	mkdir -p $(EQUIVALENCE_COPIES)
	python3 tests/cases/equivalence/gate_fault.py $(FINAL_DIR)/racon_top.v $(EQUIVALENCE_COPIES)/fault.v \
	  > $(EQUIVALENCE_COPIES)/fault.txt && cat $(EQUIVALENCE_COPIES)/fault.txt
	python3 scripts/equivalence_netlist.py $(EQUIVALENCE_COPIES)/fault.v $(EQUIVALENCE_COPIES)/fault_functional.v
	register=$$(sed -n 's/^gate_fault: .*, register //p' $(EQUIVALENCE_COPIES)/fault.txt) && test -n "$$register" && \
	  $(call equivalence_final_fault,$(abspath $(EQUIVALENCE_COPIES))/fault_functional.v,equivalence_final_fault,$$register)

# One clock gate copy given another enable. The functional copy must keep
# that copy rather than merge it, and the proof must then not pass.
equivalence-final-copy-fault:
	mkdir -p $(EQUIVALENCE_COPIES)
	python3 tests/cases/equivalence/gate_copy_fault.py $(FINAL_DIR)/racon_top.v $(EQUIVALENCE_COPIES)/copy_fault.v \
	  > $(EQUIVALENCE_COPIES)/copy_fault.txt && cat $(EQUIVALENCE_COPIES)/copy_fault.txt
	python3 scripts/equivalence_netlist.py $(EQUIVALENCE_COPIES)/copy_fault.v $(EQUIVALENCE_COPIES)/copy_fault_functional.v \
	  > $(EQUIVALENCE_COPIES)/copy_fault_functional.txt && cat $(EQUIVALENCE_COPIES)/copy_fault_functional.txt
	copy=$$(sed -n 's/^gate_copy_fault: copy \([^ ]*\) .*/\1/p' $(EQUIVALENCE_COPIES)/copy_fault.txt) && test -n "$$copy" && \
	  if ! grep -qF "clock gate copy $$copy kept" $(EQUIVALENCE_COPIES)/copy_fault_functional.txt; then \
	    echo "equivalence: the copy $$copy with another enable was merged"; false; \
	  else $(call equivalence_final_copy_fault,$(abspath $(EQUIVALENCE_COPIES))/copy_fault_functional.v,equivalence_final_copy_fault,$$copy); fi
