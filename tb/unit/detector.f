// ============================================================================
// detector.f
// Sources of the detection chain unit testbench
// ============================================================================
../../rtl/clock_gate.sv
../../rtl/clock_mux.sv
../../rtl/sync_2ff.sv
../../rtl/bin_buffer.sv
../../rtl/bin_magnitude.sv
../../rtl/bin_fraction.sv
../../rtl/carry_save_product.sv
../../rtl/bin_detector.sv
../../rtl/tune_lookup.sv
../../rtl/descriptor_log.sv
../../rtl/reply_keyer.sv
../../rtl/synth_port.sv
sg13g2_slgcp_1.sv
sg13g2_mux2_1.sv
detector_ram_2p.sv
detector_ram_1p.sv
detector_tb.sv
