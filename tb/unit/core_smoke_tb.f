+incdir+tb/unit
-f tb/unit/sram_models.f
tb/unit/sg13g2_slgcp_1.sv
tb/unit/sg13g2_mux2_1.sv
tb/unit/sg13g2_io_pads.sv
-f rtl/files.f
tb/unit/core_smoke_tb.sv
