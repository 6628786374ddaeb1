# ============================================================================
# core_clock.sdc
# Core clock, divided clock and forwarded synthesizer clock
# ============================================================================

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.2  [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

if { $racon_mode ne "shift" } {
  set half_clk_mux [racon_cell u_core.u_synth.u_half_clk_mux.u_cell]

  # The divided clock is defined at the test clock mux that follows the
  # divider, because a generated clock on the divider's own output stops the
  # clock tree builder.
  create_generated_clock -name core_half_clk -source [get_ports core_clk] -divide_by 2 \
    [get_pins -of_objects $half_clk_mux -filter "direction == output"]
  set_clock_uncertainty -setup 0.2  [get_clocks core_half_clk]
  set_clock_uncertainty -hold  0.05 [get_clocks core_half_clk]

  # The forwarded clock leaves through its pad, and the synthesizer samples
  # the port registers on it.
  create_generated_clock -name synth_clk -master_clock core_half_clk -divide_by 1 \
    -source [get_pins -of_objects $half_clk_mux -filter "direction == output"] [get_ports synth_clk]
  set_clock_uncertainty -setup 0.2  [get_clocks synth_clk]
  set_clock_uncertainty -hold  0.05 [get_clocks synth_clk]
}
