# ============================================================================
# racon_eco2.toml
# Sign-off configuration of the release 1.2 ECO layout
# ============================================================================

include = ["signoff/racon.limits.toml", "signoff/racon_eco2_frozen.toml"]
design  = "eco/design_1_2.json"
patience = 4

[vars]
synth  = "build/eco_1_2/synth/racon_top.v"
layout = "build/eco_1_2/final/racon_top"

[files]
synth = "$synth"
def   = "$layout.def"
gds   = "$layout.gds"

# The kit's extra rules run on one core and take over an hour on this die,
# and the sign-off leaves them out above 10,000 cells, at a release too.
# They run on their own, from a copy of this file, by make drc-extra.
[decks]
extra_rules = false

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

# The switch of the memory BIST enables at 140 MHz, which case analysis
# holds in func and bist; timed by sign-off only, not by the layout flow
[[mode]]
name = "bist_switch"
sdc  = ["constraints/racon_bist_switch.sdc"]

# ----------------------------------------------------------------------------
# Limits of the bist_switch mode
# ----------------------------------------------------------------------------

# bist_switch is the functional mode with the BIST enables left free. The
# specification's clock and port limits of functional operation, which the
# limits give for the modes func and bist, are given here for it too, with
# the same values; none is looser than in func. The port budgets are taken
# at the pin, the sign-off's default at pads, as the locked ones are.

[[timing.clock]]
name = "core_clk"
modes = ["bist_switch"]
period_ns = 7.1428
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "adc_clk"
modes = ["bist_switch"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "ring_clk"
modes = ["bist_switch"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "core_half_clk"
modes = ["bist_switch"]
period_ns = 14.2856
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "synth_clk"
modes = ["bist_switch"]
period_ns = 14.2856
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = "adc_data*"
modes = ["bist_switch"]
input_ns = [1.0, 4.5]

[[timing.port]]
name = "adc_iq"
modes = ["bist_switch"]
input_ns = [1.0, 4.5]

[[timing.port]]
name = "ring_din"
modes = ["bist_switch"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "ring_latch"
modes = ["bist_switch"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "ring_dout"
modes = ["bist_switch"]
output_ns = [0.0, 25.0]

[[timing.port]]
name = "synth_word*"
modes = ["bist_switch"]
output_ns = [0.0, 6.4]

[[timing.port]]
name = "synth_load"
modes = ["bist_switch"]
output_ns = [0.0, 6.4]

[[timing.port]]
name = "synth_key"
modes = ["bist_switch"]
output_ns = [0.0, 6.4]

[[timing.port]]
name = "synth_tr"
modes = ["bist_switch"]
output_ns = [0.0, 6.4]

[[timing.port]]
name = "synth_pa_en"
modes = ["bist_switch"]
output_ns = [0.0, 6.4]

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
# Pad ring cells
# ----------------------------------------------------------------------------

[[macro]]
name  = "sg13g2_IOPadIn"
lef   = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds   = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
lib   = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
model = ["tb/unit/sg13g2_io_pads.sv"]

[[macro]]
name  = "sg13g2_IOPadOut16mA"
lef   = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds   = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
lib   = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
model = ["tb/unit/sg13g2_io_pads.sv"]

[[macro]]
name  = "sg13g2_IOPadOut4mA"
lef   = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds   = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
lib   = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
model = ["tb/unit/sg13g2_io_pads.sv"]

[[macro]]
name  = "sg13g2_IOPadVdd"
lef   = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds   = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
lib   = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
model = ["tb/unit/sg13g2_io_pads.sv"]

[[macro]]
name  = "sg13g2_IOPadVss"
lef   = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds   = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
lib   = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
model = ["tb/unit/sg13g2_io_pads.sv"]

[[macro]]
name  = "sg13g2_IOPadIOVdd"
lef   = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds   = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
lib   = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
model = ["tb/unit/sg13g2_io_pads.sv"]

[[macro]]
name  = "sg13g2_IOPadIOVss"
lef   = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds   = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
lib   = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
model = ["tb/unit/sg13g2_io_pads.sv"]

[[macro]]
name  = "sg13g2_Corner"
lef   = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds   = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
lib   = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }

[[macro]]
name  = "sg13g2_Filler200"
lef   = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds   = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
lib   = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }

[[macro]]
name  = "sg13g2_Filler400"
lef   = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds   = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
lib   = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }

[[macro]]
name  = "sg13g2_Filler1000"
lef   = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds   = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
lib   = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }

[[macro]]
name  = "sg13g2_Filler2000"
lef   = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds   = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
lib   = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }

[[macro]]
name  = "sg13g2_Filler4000"
lef   = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds   = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
lib   = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }

[[macro]]
name  = "sg13g2_Filler10000"
lef   = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds   = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
lib   = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }

[[macro]]
name  = "bondpad_70x70"
lef   = "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
gds   = "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"
lib   = { slow = "signoff/views/bondpad_70x70_slow.lib", typical = "signoff/views/bondpad_70x70_typ.lib", fast = "signoff/views/bondpad_70x70_fast.lib" }
model = ["signoff/views/bondpad_70x70.v"]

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

# ----------------------------------------------------------------------------
# Clock-domain crossings and asynchronous pins
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func", "bist", "bist_switch"]
reason = "core reset pin: sampled by a two-stage synchronizer on both edges in the core domain, whose output feeds the register that drives the domain's reset and the memory enables' registers; asserted asynchronously and released through a two-stage synchronizer in the capture domain"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
modes  = ["func", "bist", "bist_switch"]
reason = "ring reset pin: asserted asynchronously, released through a two-stage synchronizer in the ring domain"

[[crossing]]
scheme = "reset"
from   = ["u_core.u_bridge.core_alive"]
modes  = ["func", "bist", "bist_switch"]
reason = "core-out-of-reset flag, read by the ring side only through its synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["synth_lock"]
reason = "asynchronous lock-detect pin into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_capture.write_gray", "u_core.u_capture.read_gray",
          "u_core.u_capture.u_overflow_source.req", "u_core.u_capture.u_overflow_sink.ack",
          "u_core.u_bridge.u_cfg_source.req", "u_core.u_bridge.u_cfg_sink.ack",
          "u_core.u_bridge.u_mem_source.req", "u_core.u_bridge.u_mem_sink.ack",
          "u_core.u_bridge.u_status_source.req", "u_core.u_bridge.u_status_sink.ack",
          "u_core.u_bridge.u_bist_source.req", "u_core.u_bridge.u_bist_sink.ack"]
reason = "Gray-coded FIFO pointers and four-phase handshake request and acknowledge bits, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_capture.g_entry[*].word"]
reason = "capture FIFO words, read only once the synchronized write pointer has passed them"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_bridge.held_write", "u_core.u_bridge.held_select", "u_core.u_bridge.held_address",
          "u_core.u_bridge.held_wdata", "u_core.u_bridge.readback", "u_core.u_bridge.cfg_held",
          "u_core.u_bridge.status_held"]
reason = "data held stable by a four-phase handshake and taken only after the synchronized request or acknowledge"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches join scan chain segments of different clock trees"

# ----------------------------------------------------------------------------
# Output pads into the board's 10 pF, which lies beyond their own Liberty
# limits but inside their tables
# ----------------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["u_pad_synth_*/pad", "u_pad_ring_dout/pad", "u_pad_scan_out_*/pad"]
reason = "each output pad drives the board's 10 pF, which the specification sets; the pads' own maximum capacitance and transition are below it, while their delay tables cover it"

# ----------------------------------------------------------------------------
# The ECO against the routed release 1.1 layout
# ----------------------------------------------------------------------------

[frozen]
start = "build/eco/final/racon_top.def"
keep  = ["pins", "pin_order", "outline", "placement", "clock_tree"]

# New registers join the clock tree at existing leaves, dead cells of the
# replaced cones are removed, and setup repair resizes and moves cells that
# the 1.1 change added. Their names are listed under except in
# signoff/racon_eco2_frozen.toml, which scripts/eco_frozen.py writes from
# build/eco_1_2/eco_layout.txt and make eco12-layout compares with the
# layout that it built.
reason = "release 1.2 ECO: the new registers of the sampled core reset and the transmit time-out join the clock tree, the cells that fed only the replaced cones are removed, and cells of the 1.1 change are resized or moved by setup repair to restore the setup margin that the 1.1 area recovery spent"

# Bounds from the patch, whose cones hold 485 cells and 23 new registers
# (build/eco_1_2/patch.tcl): setup repair of both changes may add as many
# cells again, no more cells may go than the patch brings, repair may
# resize or move one cell of the 1.1 change for every two of the patch,
# and each cell that may be added reroutes about three nets. Setup slack
# is held to the margin that release 1.0 had and the 1.1 area recovery
# spent.
[[goal]]
figure = "cells_added"
max = 1016

[[goal]]
figure = "cells_removed"
max = 508

[[goal]]
figure = "cells_resized"
max = 254

[[goal]]
figure = "cells_moved"
max = 254

[[goal]]
figure = "nets_rerouted"
max = 3048

[[goal]]
figure = "setup_slack_ns"
min = 0.4
