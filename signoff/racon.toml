# ============================================================================
# racon.toml
# Sign-off configuration of the chip level
# ============================================================================

include = "signoff/racon.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/synth/racon_top.v"
def   = "build/flow/final/racon_top.def"
gds   = "build/flow/final/racon_top.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/racon_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/racon_shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/racon_bist.sdc"]

# ----------------------------------------------------------------------------
# Corners: the kit's three, with the pad library beside the cells
# ----------------------------------------------------------------------------

[[corner]]
name      = "slow_1p08V_125C"
role      = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
role      = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
role      = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# ----------------------------------------------------------------------------
# Scan ports, which the specification budgets only in shift
# ----------------------------------------------------------------------------

[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 20.0]

[[timing.port]]
name     = "scan_en"
modes    = ["shift"]
input_ns = [0.0, 20.0]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and chains are stitched after the floorplan"

# ----------------------------------------------------------------------------
# Functional outputs in shift, where every domain runs on the core clock pad;
# the budgets are the functional ones
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "ring_dout"
modes     = ["shift"]
output_ns = [0.0, 25.0]

[[timing.port]]
name      = "synth_*"
modes     = ["shift"]
output_ns = [0.0, 6.4]
