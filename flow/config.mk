# ============================================================================
# config.mk
# Layout settings for racon_top in IHP SG13G2
# ============================================================================

RACON_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
RACON_BUILD ?= $(RACON_ROOT)/build/flow
RACON_TAPS  ?= 4

export DESIGN_NAME     = racon_top
export DESIGN_NICKNAME = racon
export PLATFORM        = ihp-sg13g2
export RACON_TAPS

# ----------------------------------------------------------------------------
# Netlist, constraints and macros
# ----------------------------------------------------------------------------

export VERILOG_FILES       = $(RACON_BUILD)/synth/racon_top.v
export SYNTH_NETLIST_FILES = $(RACON_BUILD)/synth/racon_top.v
export SDC_FILE            = $(RACON_ROOT)/constraints/racon_func.sdc
export RACON_CONSTRAINTS   = $(RACON_ROOT)/constraints

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS    = RM_IHPSG13_2P_256x32_c2_bm_bist \
           RM_IHPSG13_1P_64x64_c2_bm_bist \
           RM_IHPSG13_1P_256x64_c2_bm_bist \
           RM_IHPSG13_1P_256x32_c2_bm_bist \
           RM_IHPSG13_1P_256x16_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS       = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

export CORNERS = slow fast

# Wire and via parasitics of each corner as sign-off extracts them
export LAYER_PARASITICS_FILE = $(RACON_ROOT)/flow/parasitics.tcl

# ----------------------------------------------------------------------------
# Die and core
# ----------------------------------------------------------------------------

# The south edge is pad-limited: 36 pads, a filler at each of the five
# supply-pad junctions, two corners, and the bond pad and seal ring offset.
RACON_PAD_WIDTH      = 80
RACON_SOUTH_PADS     = 36
RACON_SUPPLY_GAP     = 10
RACON_SUPPLY_GAPS    = 5
RACON_RING_CHANNEL   = 30
RACON_CORE_HEIGHT   ?= 1100

export IO_LENGTH          = 180
export IO_BONDPAD_SIZE    = 70
export IO_SEALRING_OFFSET = 70

RACON_PAD_EDGE  := $(shell echo "$(IO_BONDPAD_SIZE) + $(IO_SEALRING_OFFSET) + $(IO_LENGTH)" | bc)
RACON_DIE_WIDTH := $(shell echo "2 * $(RACON_PAD_EDGE) + $(RACON_SOUTH_PADS) * $(RACON_PAD_WIDTH) + $(RACON_SUPPLY_GAPS) * $(RACON_SUPPLY_GAP)" | bc)

# Core corners sit on the site grid (0.48 by 3.78 um).
RACON_CORE_X      := $(shell awk 'BEGIN { printf "%.2f", 0.48 * int(($(RACON_PAD_EDGE) + $(RACON_RING_CHANNEL)) / 0.48 + 0.999) }')
RACON_CORE_Y      := $(shell awk 'BEGIN { printf "%.2f", 3.78 * int(($(RACON_PAD_EDGE) + $(RACON_RING_CHANNEL)) / 3.78 + 0.999) }')
RACON_CORE_WIDTH  := $(shell awk 'BEGIN { printf "%.2f", 0.48 * int(($(RACON_DIE_WIDTH) - 2 * $(RACON_CORE_X)) / 0.48) }')
RACON_CORE_HEIGHT_ON_ROWS := $(shell awk 'BEGIN { printf "%.2f", 3.78 * int($(RACON_CORE_HEIGHT) / 3.78) }')
RACON_DIE_HEIGHT  := $(shell awk 'BEGIN { printf "%.2f", $(RACON_CORE_HEIGHT_ON_ROWS) + 2 * $(RACON_CORE_Y) }')

export DIE_AREA  := 0 0 $(RACON_DIE_WIDTH) $(RACON_DIE_HEIGHT)
export CORE_AREA := $(RACON_CORE_X) $(RACON_CORE_Y) \
                   $(shell awk 'BEGIN { printf "%.2f %.2f", $(RACON_CORE_X) + $(RACON_CORE_WIDTH), $(RACON_CORE_Y) + $(RACON_CORE_HEIGHT_ON_ROWS) }')

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export FOOTPRINT_TCL       = $(RACON_ROOT)/flow/pad_ring.tcl
export MAKE_TRACKS         = $(RACON_ROOT)/flow/tracks.tcl
export POST_FLOORPLAN_TCL  = $(RACON_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(RACON_ROOT)/flow/macro_place.tcl
export TAPCELL_TCL         = $(RACON_ROOT)/flow/rows.tcl
export PDN_TCL             = $(RACON_ROOT)/flow/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export DONT_BUFFER_PORTS      = 1
export PRE_GLOBAL_PLACE_TCL   = $(RACON_ROOT)/flow/unit_regions.tcl
export POST_GLOBAL_PLACE_TCL  = $(RACON_ROOT)/flow/global_place_post.tcl
export POST_DETAIL_PLACE_TCL  = $(RACON_ROOT)/flow/place_repair.tcl

# ----------------------------------------------------------------------------
# Clock tree and timing repair
# ----------------------------------------------------------------------------

# The gate copies and their leaf buffers are built before the tree, which
# is then built above the gates alone; see flow/clock_gates.tcl. The tree
# is repaired in every mode after it is built.
export PRE_CTS_TCL            = $(RACON_ROOT)/flow/clock_gates.tcl
export CTS_ARGS               = -sink_clustering_size 8 -max_skew 0.15 -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(RACON_ROOT)/flow/cts_post.tcl
export SKIP_PIN_SWAP          = 1
export SETUP_SLACK_MARGIN     = 0.05
export HOLD_SLACK_MARGIN      = 0.1

# The routed layout's own repair keeps the same margins; the flow clears
# its variables before routing.
export RACON_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)
export RACON_HOLD_MARGIN  = $(HOLD_SLACK_MARGIN)

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER            = Metal2
export MAX_ROUTING_LAYER            = Metal5
export PRE_GLOBAL_ROUTE_TCL         = $(RACON_ROOT)/flow/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL        = $(RACON_ROOT)/flow/global_route_post.tcl
export POST_DETAIL_ROUTE_TCL        = $(RACON_ROOT)/flow/route_hold.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# ----------------------------------------------------------------------------
# Fill cells and reports
# ----------------------------------------------------------------------------

# Filler cells only: decap cells break the kit's rule M1.b.
export FILL_CELLS          = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export SKIP_REPORT_METRICS = 1
