{
  "top": "racon_top",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/handshake_source.sv",
    "rtl/handshake_sink.sv",
    "rtl/racon_clocks.sv",
    "rtl/adc_capture.sv",
    "rtl/bist_collar.sv",
    "rtl/sram_2p.sv",
    "rtl/sram_1p.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/pfb_filter.sv",
    "rtl/fft_twiddle_eighth.sv",
    "rtl/fft_twiddle.sv",
    "rtl/fft_stage.sv",
    "rtl/fft32.sv",
    "rtl/carry_save_product.sv",
    "rtl/bin_magnitude.sv",
    "rtl/bin_fraction.sv",
    "rtl/bin_buffer.sv",
    "rtl/bin_detector.sv",
    "rtl/tune_lookup.sv",
    "rtl/descriptor_log.sv",
    "rtl/reply_keyer.sv",
    "rtl/synth_port.sv",
    "rtl/reg_ring.sv",
    "rtl/cfg_bridge.sv",
    "rtl/racon_core.sv",
    "rtl/racon_top.sv"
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
      "tb/racon_tb_pkg.sv",
      "tb/racon_case.sv",
      "tb/racon_adc_source.sv",
      "tb/racon_ring_host.sv",
      "tb/racon_synth_monitor.sv",
      "tb/racon_tb.sv"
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
      "+test=strong",
      "+test=spike",
      "+test=twoend",
      "+test=nolock",
      "+test=resets",
      "+test=bist",
      "+test=floor",
      "+test=margins"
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
