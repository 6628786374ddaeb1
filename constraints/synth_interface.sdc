# ============================================================================
# synth_interface.sdc
# Synthesizer port outputs against the forwarded clock
# ============================================================================

set synth_outputs [get_ports {synth_word[*] synth_load synth_key synth_tr synth_pa_en}]
set_output_delay {*}[at_mean_arrival synth_clk] -max 6.4 $synth_outputs
set_output_delay {*}[at_mean_arrival synth_clk] -min 0.0 $synth_outputs
