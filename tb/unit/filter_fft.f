// ============================================================================
// filter_fft.f
// Sources of the filter and FFT unit testbench
// ============================================================================
../../rtl/clock_gate.sv
../../rtl/fft_stage.sv
../../rtl/fft_twiddle.sv
../../rtl/fft_twiddle_eighth.sv
../../rtl/fft32.sv
../../rtl/pfb_filter.sv
sg13g2_slgcp_1.sv
filter_fft_tb.sv
