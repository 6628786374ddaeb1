# ============================================================================
# racon_bist.sdc
# Memory BIST mode constraints
# ============================================================================

set racon_mode bist
set core_period 7.1428
source constraints/racon_common.sdc

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# BIST mode: test clock muxes pass the functional clocks.
set_case_analysis 0 [get_ports test_mode]

# BIST mode: scan shift off.
set_case_analysis 0 [get_ports scan_en]

# BIST mode: every memory runs from its BIST port at the core clock.
set_case_analysis 1 [racon_bist_enables]

source constraints/core_clock.sdc
source constraints/adc_interface.sdc
source constraints/ring_interface.sdc
source constraints/synth_interface.sdc
source constraints/crossings.sdc
source constraints/memories.sdc
source constraints/test_interface.sdc
