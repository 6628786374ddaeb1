# ============================================================================
# ring_interface.sdc
# Register ring clock and serial ports
# ============================================================================

create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.2  [get_clocks ring_clk]
set_clock_uncertainty -hold  0.05 [get_clocks ring_clk]

set ring_inputs [get_ports {ring_din ring_latch}]
set_input_delay -clock ring_clk -max 20.0 $ring_inputs
set_input_delay -clock ring_clk -min 0.0  $ring_inputs

set_output_delay -clock ring_clk -max 25.0 [get_ports ring_dout]
set_output_delay -clock ring_clk -min 0.0  [get_ports ring_dout]
