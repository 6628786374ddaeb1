# ============================================================================
# memories.sdc
# Memory BIST enable bound
# ============================================================================

# The memories' Liberty has no arc on A_BIST_EN or B_BIST_EN, which select
# the macro clock, so each is checked against the clock pin of its own port
# with a setup of half a core period. No access is made in the cycle on
# either side of a change, so half a period is ample. The memories take
# their clocks on the rising edge, which alone is named.
set bist_enable_setup [expr { 7.1428 / 2.0 }]
set bist_enable_pins [get_pins {*u_macro/A_BIST_EN *u_macro/B_BIST_EN}]
foreach pin $bist_enable_pins {
  regexp {([AB])_BIST_EN$} [get_full_name $pin] -> port
  set clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "name == ${port}_CLK"]
  set_data_check -rise_from $clock_pin -to $pin -setup $bist_enable_setup
}

# A data check is made on the launching edge itself unless a cycle is
# named; the enable must settle before the next edge, one cycle later.
# Only the shift mode leaves the enables free to change.
if { $racon_mode eq "shift" } {
  set_multicycle_path -setup 1 -to $bist_enable_pins
}
