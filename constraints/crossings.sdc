# ============================================================================
# crossings.sdc
# Bounds on clock crossings and asynchronous inputs
# ============================================================================

# Each crossing is bounded to one period of the faster clock, so that a
# synchronizer or a held word never sees more than one cycle of wire.
set core_to_ring_bound $core_period
set core_to_adc_bound  $core_period

# ----------------------------------------------------------------------------
# Capture FIFO and pointer synchronizers
# ----------------------------------------------------------------------------

# Gray pointers and FIFO words cross through two-stage synchronizers.
set_max_delay $core_to_adc_bound -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks {core_clk core_half_clk}]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks {core_clk core_half_clk}]

# Read pointer back to the capture domain.
set_max_delay $core_to_adc_bound -ignore_clock_latency -from [get_clocks {core_clk core_half_clk}] -to [get_clocks adc_clk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks {core_clk core_half_clk}] -to [get_clocks adc_clk]

# ----------------------------------------------------------------------------
# Ring to core handshake
# ----------------------------------------------------------------------------

# Request and held configuration words cross under a four-phase handshake.
set_max_delay $core_to_ring_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks {core_clk core_half_clk}]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks {core_clk core_half_clk}]

# Acknowledge, status and readback words return under the same handshake.
set_max_delay $core_to_ring_bound -ignore_clock_latency -from [get_clocks {core_clk core_half_clk}] -to [get_clocks ring_clk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks {core_clk core_half_clk}] -to [get_clocks ring_clk]

# ----------------------------------------------------------------------------
# Asynchronous pins
# ----------------------------------------------------------------------------

# The pins change at any time. Each is given a zero delay on the clock of
# the domain it enters, and the bounds below replace that relation.
set_input_delay 0.0 -clock core_clk [get_ports {synth_lock core_rst_n}]
set_input_delay 0.0 -clock ring_clk [get_ports ring_rst_n]

# The lock detect passes a two-stage synchronizer on the core clock.
set_max_delay $core_period -ignore_clock_latency -from [get_ports synth_lock]
# An asynchronous pin has no hold relation to any clock.
set_false_path -hold -from [get_ports synth_lock]

# The core reset is released through a synchronizer in the core and capture
# domains, so the faster of the two bounds it.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# An asynchronous pin has no hold relation to any clock.
set_false_path -hold -from [get_ports core_rst_n]

# The ring reset reaches only the ring domain.
set_max_delay 50.0 -ignore_clock_latency -from [get_ports ring_rst_n]
# An asynchronous pin has no hold relation to any clock.
set_false_path -hold -from [get_ports ring_rst_n]
