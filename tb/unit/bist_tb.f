-f tb/unit/sram_models.f
rtl/bist_collar.sv
rtl/sram_1p.sv
rtl/sram_2p.sv
rtl/mbist_ctrl.sv
tb/bist_enable_check.sv
tb/unit/bist_tb.sv
