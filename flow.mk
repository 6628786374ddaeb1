# ============================================================================
# flow.mk
# Synthesis, floorplan and placement targets
# ============================================================================

include tools/flow.mk

.PHONY: synth floorplan place ci-flow eqcheck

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
# Continuous integration
# ----------------------------------------------------------------------------

ci-flow: $(LAYOUT_RESULTS)/1_2_yosys.v
	$(LAYOUT_MAKE) $(LAYOUT_RESULTS)/3_3_place_gp.odb
	mkdir -p $(FLOW_BUILD)/ci
	$(CI_CHECKS) $(LAYOUT_RESULTS)/3_3_place_gp.odb $(abspath $(FLOW_BUILD))/ci
	$(FLOORPLAN_CHECK) --def $(FLOW_BUILD)/ci/placed.def --stage place

eqcheck: $(FLOW_BUILD)/ci/placed_functional.v
	$(EQUIVALENCE_CHECK) $(abspath $(FLOW_BUILD))/ci/placed_functional.v
