# ============================================================================
# racon_shift.sdc
# Scan shift mode constraints
# ============================================================================

set racon_mode shift
set core_period 50.0
source constraints/racon_common.sdc

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: every domain takes core_clk through its test clock mux.
set_case_analysis 1 [get_ports test_mode]

# scan_en is left free, so that both the shift paths and the capture paths
# between domains are timed at the shift clock.

# Shift mode: the core reset pin is held inactive so that no domain clears
# while the chains shift.
set_case_analysis 1 [get_ports core_rst_n]

source constraints/core_clock.sdc
source constraints/test_interface.sdc
source constraints/memories.sdc
