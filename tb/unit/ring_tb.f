+incdir+tb/unit
-f tb/unit/sram_models.f
tb/unit/sg13g2_slgcp_1.sv
rtl/sync_2ff.sv
rtl/clock_gate.sv
rtl/handshake_source.sv
rtl/handshake_sink.sv
rtl/bist_collar.sv
rtl/sram_1p.sv
rtl/reg_ring.sv
rtl/cfg_bridge.sv
tb/unit/ring_tb.sv
