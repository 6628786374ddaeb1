# ============================================================================
# memories.sdc
# Memory BIST enable bound
# ============================================================================

# The memories' Liberty has no arc on A_BIST_EN or B_BIST_EN, which select
# the macro clock and inputs, so each is checked against the clock pin of its
# own port. The enable must settle 1.0 ns before the falling edge, so that it
# moves only while the clock is high and is steady through the low phase and
# the next rising edge; 1.0 ns is the largest input setup in the memories'
# slow Liberty (0.97 ns, on A_MEN), rounded up. A data check is made on the
# edge that launches the enable, so the setup is negative: the required time
# lies half a period less the margin after that edge. Case analysis holds
# the enables in func and bist, where no path reaches the check; shift
# times it at 50 ns, and bist_switch (racon_bist_switch.sdc) at 140 MHz
# with a hold side as well.
set bist_enable_margin 1.0
set bist_enable_setup [expr { -($core_period / 2.0 - $bist_enable_margin) }]
foreach pin [get_pins {*u_macro/A_BIST_EN *u_macro/B_BIST_EN}] {
  regexp {([AB])_BIST_EN$} [get_full_name $pin] -> port
  set clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "name == ${port}_CLK"]
  set_data_check -rise_from $clock_pin -to $pin -setup $bist_enable_setup
}
