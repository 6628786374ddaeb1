{
  "top": "racon_top",
  "files": [
    "build/eco_1_2/src/rtl/sync_2ff.sv",
    "build/eco_1_2/src/rtl/reset_sync.sv",
    "build/eco_1_2/src/rtl/reset_mux.sv",
    "build/eco_1_2/src/rtl/clock_gate.sv",
    "build/eco_1_2/src/rtl/clock_mux.sv",
    "build/eco_1_2/src/rtl/handshake_source.sv",
    "build/eco_1_2/src/rtl/handshake_sink.sv",
    "build/eco_1_2/src/rtl/racon_clocks.sv",
    "build/eco_1_2/src/rtl/adc_capture.sv",
    "build/eco_1_2/src/rtl/bist_collar.sv",
    "build/eco_1_2/src/rtl/sram_2p.sv",
    "build/eco_1_2/src/rtl/sram_1p.sv",
    "build/eco_1_2/src/rtl/mbist_ctrl.sv",
    "build/eco_1_2/src/rtl/pfb_filter.sv",
    "build/eco_1_2/src/rtl/fft_twiddle_eighth.sv",
    "build/eco_1_2/src/rtl/fft_twiddle.sv",
    "build/eco_1_2/src/rtl/fft_stage.sv",
    "build/eco_1_2/src/rtl/fft32.sv",
    "build/eco_1_2/src/rtl/carry_save_product.sv",
    "build/eco_1_2/src/rtl/bin_magnitude.sv",
    "build/eco_1_2/src/rtl/bin_fraction.sv",
    "build/eco_1_2/src/rtl/bin_buffer.sv",
    "build/eco_1_2/src/rtl/bin_detector.sv",
    "build/eco_1_2/src/rtl/tune_lookup.sv",
    "build/eco_1_2/src/rtl/descriptor_log.sv",
    "build/eco_1_2/src/rtl/reply_keyer.sv",
    "build/eco_1_2/src/rtl/synth_port.sv",
    "build/eco_1_2/src/rtl/reg_ring.sv",
    "build/eco_1_2/src/rtl/cfg_bridge.sv",
    "build/eco_1_2/src/rtl/racon_core.sv",
    "build/eco_1_2/src/rtl/racon_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.1428,
      "target_ns": 7.1428
    },
    {
      "port": "adc_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "racon_tb",
    "files": [
      "build/eco_1_2/src/tb/racon_tb_pkg.sv",
      "build/eco_1_2/src/tb/racon_case.sv",
      "build/eco_1_2/src/tb/racon_adc_source.sv",
      "build/eco_1_2/src/tb/racon_ring_host.sv",
      "build/eco_1_2/src/tb/racon_synth_monitor.sv",
      "build/eco_1_2/src/tb/racon_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=ring",
      "+test=sweep",
      "+test=latency",
      "+test=virus",
      "+test=spike",
      "+test=twoend",
      "+test=nolock",
      "+test=resets",
      "+test=bist",
      "+test=floor",
      "+test=margins",
      "+test=maxwidth"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/chip.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "sg13g2_IOPadIn",
    "sg13g2_IOPadOut16mA",
    "sg13g2_IOPadOut4mA",
    "sg13g2_IOPadVdd",
    "sg13g2_IOPadVss",
    "sg13g2_IOPadIOVdd",
    "sg13g2_IOPadIOVss"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/racon_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
