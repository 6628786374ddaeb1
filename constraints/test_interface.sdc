# ============================================================================
# test_interface.sdc
# Scan ports and test pins by mode
# ============================================================================

if { $racon_mode eq "shift" } {
  set_input_delay -clock core_clk -max 20.0 [get_ports {scan_in[*] scan_en}]
  set_input_delay -clock core_clk -min 0.0  [get_ports {scan_in[*] scan_en}]

  set_output_delay -clock core_clk -max 20.0 [get_ports {scan_out[*]}]
  set_output_delay -clock core_clk -min 0.0  [get_ports {scan_out[*]}]

  # Shift mode: the tester holds the functional inputs steady while the
  # chains shift, since every flop then takes its scan input.
  set_case_analysis 0 [get_ports {adc_iq adc_data[*] ring_din ring_latch synth_lock}]

  # Shift mode: the ring reset pin is held inactive as well.
  set_case_analysis 1 [get_ports ring_rst_n]

  # The functional outputs change on every shift edge and are timed against
  # the core clock at their functional budgets. The synthesizer clock pin
  # then carries the core clock itself.
  set synth_pins [get_ports {synth_clk synth_word[*] synth_load synth_key synth_tr synth_pa_en}]
  set_output_delay -clock core_clk -max 6.4  $synth_pins
  set_output_delay -clock core_clk -min 0.0  $synth_pins
  set_output_delay -clock core_clk -max 25.0 [get_ports ring_dout]
  set_output_delay -clock core_clk -min 0.0  [get_ports ring_dout]
} else {
  # Functional and BIST modes: the scan inputs are held low, and the scan
  # outputs are gated off by test_mode.
  set_case_analysis 0 [get_ports {scan_in[*]}]
}
