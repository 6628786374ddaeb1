# ============================================================================
# racon_func.sdc
# Functional mode constraints
# ============================================================================

set racon_mode func
set core_period 7.1428
source constraints/racon_common.sdc

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: test clock muxes pass the functional clocks.
set_case_analysis 0 [get_ports test_mode]

# Functional mode: scan shift off.
set_case_analysis 0 [get_ports scan_en]

# Functional mode: memories on their functional ports.
set_case_analysis 0 [racon_bist_enables]

source constraints/core_clock.sdc
source constraints/adc_interface.sdc
source constraints/ring_interface.sdc
source constraints/synth_interface.sdc
source constraints/crossings.sdc
source constraints/memories.sdc
source constraints/test_interface.sdc
