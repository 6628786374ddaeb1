# ============================================================================
# racon_bist_switch.sdc
# BIST enable switch mode constraints
# ============================================================================

# A BIST launch over the ring switches every collar's BIST enable at a
# core clock edge in functional operation, and the end of the test switches
# it back. This mode times that switch at 140 MHz: it is the functional
# mode with the BIST enables left free, so that both ports of every memory
# and the paths from the enable registers to A_BIST_EN and B_BIST_EN are
# timed. The sign-off times it; the layout flow repairs func, shift and
# bist only.

set racon_mode bist_switch
set core_period 7.1428
source constraints/racon_common.sdc

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# BIST enable switch mode: test clock muxes pass the functional clocks.
set_case_analysis 0 [get_ports test_mode]

# BIST enable switch mode: scan shift off.
set_case_analysis 0 [get_ports scan_en]

source constraints/core_clock.sdc
source constraints/adc_interface.sdc
source constraints/ring_interface.sdc
source constraints/synth_interface.sdc
source constraints/crossings.sdc
source constraints/memories.sdc
source constraints/test_interface.sdc

# ----------------------------------------------------------------------------
# Hold side of the enable check
# ----------------------------------------------------------------------------

# memories.sdc gives each enable its setup side: settled 1.0 ns before the
# falling edge of its port clock. The hold side keeps the enable from
# reaching the pin before the rising edge that launched it has reached the
# port's clock pin, so that it never changes in the low phase before that
# edge; the clock's hold uncertainty applies. The timer makes a data
# check's setup side against the launching edge, and its hold side on data
# launched one period later against that same edge, so the hold value is a
# period more than the margin.
set bist_enable_hold_margin 0.0
set bist_enable_hold [expr { $core_period + $bist_enable_hold_margin }]
foreach pin [get_pins {*u_macro/A_BIST_EN *u_macro/B_BIST_EN}] {
  regexp {([AB])_BIST_EN$} [get_full_name $pin] -> port
  set clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "name == ${port}_CLK"]
  set_data_check -rise_from $clock_pin -to $pin -hold $bist_enable_hold
}
