tb/unit/sg13g2_slgcp_1.sv
tb/unit/sg13g2_mux2_1.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/handshake_source.sv
rtl/handshake_sink.sv
rtl/racon_clocks.sv
rtl/adc_capture.sv
tb/unit/capture_tb.sv
