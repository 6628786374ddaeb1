rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/reset_mux.sv
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/handshake_source.sv
rtl/handshake_sink.sv
rtl/racon_clocks.sv
rtl/adc_capture.sv
rtl/bist_collar.sv
rtl/sram_2p.sv
rtl/sram_1p.sv
rtl/mbist_ctrl.sv
rtl/pfb_filter.sv
rtl/fft_twiddle_eighth.sv
rtl/fft_twiddle.sv
rtl/fft_stage.sv
rtl/fft32.sv
rtl/carry_save_product.sv
rtl/bin_magnitude.sv
rtl/bin_fraction.sv
rtl/bin_buffer.sv
rtl/bin_detector.sv
rtl/tune_lookup.sv
rtl/descriptor_log.sv
rtl/reply_keyer.sv
rtl/synth_port.sv
rtl/reg_ring.sv
rtl/cfg_bridge.sv
rtl/racon_core.sv
rtl/racon_top.sv
