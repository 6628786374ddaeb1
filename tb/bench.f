// ============================================================================
// bench.f
// Sources of the top-level testbench, from the project root
// ============================================================================
-f tb/unit/sram_models.f
tb/unit/sg13g2_slgcp_1.sv
tb/unit/sg13g2_mux2_1.sv
tb/unit/sg13g2_io_pads.sv
-f rtl/files.f
+define+BIST_ENABLE_CHECK
tb/bist_enable_check.sv
tb/bist_memory_fault.sv
tb/racon_tb_pkg.sv
tb/racon_case.sv
tb/racon_adc_source.sv
tb/racon_ring_host.sv
tb/racon_synth_monitor.sv
tb/racon_tb.sv
