# ============================================================================
# adc_interface.sdc
# ADC clock and source-synchronous capture bus
# ============================================================================

create_clock -name adc_clk -period 10.0 [get_ports adc_clk]
set_clock_uncertainty -setup 0.2  [get_clocks adc_clk]
set_clock_uncertainty -hold  0.05 [get_clocks adc_clk]

set adc_inputs [get_ports {adc_iq adc_data[*]}]

# Pin budgets count from the clock edge at the pin, so the delays name the
# clock alone and the capture tree's latency stays in the path
set_input_delay -clock adc_clk -max 4.5 $adc_inputs
set_input_delay -clock adc_clk -min 1.0 $adc_inputs
