// ============================================================================
// racon_top.sv
// Pad ring around the core
// ============================================================================

module racon_top #(
  parameter int TAPS = 4
) (
  // Nets, because the pad pins are inout
  input  wire         adc_clk,
  input  wire         adc_iq,
  input  wire  [11:0] adc_data,
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         ring_clk,
  input  wire         ring_rst_n,
  input  wire         ring_din,
  input  wire         ring_latch,
  input  wire         synth_lock,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire  [3:0]  scan_in,
  output wire         synth_clk,
  output wire  [11:0] synth_word,
  output wire         synth_load,
  output wire         synth_key,
  output wire         synth_tr,
  output wire         synth_pa_en,
  output wire         ring_dout,
  output wire  [3:0]  scan_out
);

  // ==========================================================================
  // Pad to core nets
  // ==========================================================================

  logic        adc_clk_core;
  logic        adc_iq_core;
  logic [11:0] adc_data_core;
  logic        core_clk_core;
  logic        core_rst_n_core;
  logic        ring_clk_core;
  logic        ring_rst_n_core;
  logic        ring_din_core;
  logic        ring_latch_core;
  logic        synth_lock_core;
  logic        test_mode_core;
  logic        scan_en_core;
  logic [3:0]  scan_in_core;
  logic        synth_clk_core;
  logic [11:0] synth_word_core;
  logic        synth_load_core;
  logic        synth_key_core;
  logic        synth_tr_core;
  logic        synth_pa_en_core;
  logic        ring_dout_core;
  logic [3:0]  scan_out_core;

  // ==========================================================================
  // South edge, west to east
  // ==========================================================================

  sg13g2_IOPadIn u_pad_adc_iq (
    .pad (adc_iq),
    .p2c (adc_iq_core)
  );

  sg13g2_IOPadIn u_pad_adc_data_11 (
    .pad (adc_data[11]),
    .p2c (adc_data_core[11])
  );

  sg13g2_IOPadIn u_pad_adc_data_10 (
    .pad (adc_data[10]),
    .p2c (adc_data_core[10])
  );

  sg13g2_IOPadIn u_pad_adc_data_9 (
    .pad (adc_data[9]),
    .p2c (adc_data_core[9])
  );

  sg13g2_IOPadIn u_pad_adc_data_8 (
    .pad (adc_data[8]),
    .p2c (adc_data_core[8])
  );

  sg13g2_IOPadIn u_pad_adc_data_7 (
    .pad (adc_data[7]),
    .p2c (adc_data_core[7])
  );

  sg13g2_IOPadIn u_pad_adc_data_6 (
    .pad (adc_data[6]),
    .p2c (adc_data_core[6])
  );

  sg13g2_IOPadIn u_pad_adc_clk (
    .pad (adc_clk),
    .p2c (adc_clk_core)
  );

  sg13g2_IOPadIn u_pad_adc_data_5 (
    .pad (adc_data[5]),
    .p2c (adc_data_core[5])
  );

  sg13g2_IOPadIn u_pad_adc_data_4 (
    .pad (adc_data[4]),
    .p2c (adc_data_core[4])
  );

  sg13g2_IOPadIn u_pad_adc_data_3 (
    .pad (adc_data[3]),
    .p2c (adc_data_core[3])
  );

  sg13g2_IOPadIn u_pad_adc_data_2 (
    .pad (adc_data[2]),
    .p2c (adc_data_core[2])
  );

  sg13g2_IOPadIn u_pad_adc_data_1 (
    .pad (adc_data[1]),
    .p2c (adc_data_core[1])
  );

  sg13g2_IOPadIn u_pad_adc_data_0 (
    .pad (adc_data[0]),
    .p2c (adc_data_core[0])
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_s ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_s ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_s ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_s ();

  sg13g2_IOPadIn u_pad_synth_lock (
    .pad (synth_lock),
    .p2c (synth_lock_core)
  );

  sg13g2_IOPadOut16mA u_pad_synth_pa_en (
    .c2p (synth_pa_en_core),
    .pad (synth_pa_en)
  );

  sg13g2_IOPadOut16mA u_pad_synth_tr (
    .c2p (synth_tr_core),
    .pad (synth_tr)
  );

  sg13g2_IOPadOut16mA u_pad_synth_key (
    .c2p (synth_key_core),
    .pad (synth_key)
  );

  sg13g2_IOPadOut16mA u_pad_synth_load (
    .c2p (synth_load_core),
    .pad (synth_load)
  );

  sg13g2_IOPadOut16mA u_pad_synth_word_11 (
    .c2p (synth_word_core[11]),
    .pad (synth_word[11])
  );

  sg13g2_IOPadOut16mA u_pad_synth_word_10 (
    .c2p (synth_word_core[10]),
    .pad (synth_word[10])
  );

  sg13g2_IOPadOut16mA u_pad_synth_word_9 (
    .c2p (synth_word_core[9]),
    .pad (synth_word[9])
  );

  sg13g2_IOPadOut16mA u_pad_synth_word_8 (
    .c2p (synth_word_core[8]),
    .pad (synth_word[8])
  );

  sg13g2_IOPadOut16mA u_pad_synth_word_7 (
    .c2p (synth_word_core[7]),
    .pad (synth_word[7])
  );

  sg13g2_IOPadOut16mA u_pad_synth_word_6 (
    .c2p (synth_word_core[6]),
    .pad (synth_word[6])
  );

  sg13g2_IOPadOut16mA u_pad_synth_clk (
    .c2p (synth_clk_core),
    .pad (synth_clk)
  );

  sg13g2_IOPadOut16mA u_pad_synth_word_5 (
    .c2p (synth_word_core[5]),
    .pad (synth_word[5])
  );

  sg13g2_IOPadOut16mA u_pad_synth_word_4 (
    .c2p (synth_word_core[4]),
    .pad (synth_word[4])
  );

  sg13g2_IOPadOut16mA u_pad_synth_word_3 (
    .c2p (synth_word_core[3]),
    .pad (synth_word[3])
  );

  sg13g2_IOPadOut16mA u_pad_synth_word_2 (
    .c2p (synth_word_core[2]),
    .pad (synth_word[2])
  );

  sg13g2_IOPadOut16mA u_pad_synth_word_1 (
    .c2p (synth_word_core[1]),
    .pad (synth_word[1])
  );

  sg13g2_IOPadOut16mA u_pad_synth_word_0 (
    .c2p (synth_word_core[0]),
    .pad (synth_word[0])
  );

  // ==========================================================================
  // North edge, west to east
  // ==========================================================================

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_n0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_n0 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_n ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_n ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_n1 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_n1 ();

  sg13g2_IOPadIn u_pad_core_clk (
    .pad (core_clk),
    .p2c (core_clk_core)
  );

  sg13g2_IOPadIn u_pad_core_rst_n (
    .pad (core_rst_n),
    .p2c (core_rst_n_core)
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_n2 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_n2 ();

  // ==========================================================================
  // East edge, south to north
  // ==========================================================================

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_e ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_e ();

  sg13g2_IOPadIn u_pad_ring_clk (
    .pad (ring_clk),
    .p2c (ring_clk_core)
  );

  sg13g2_IOPadIn u_pad_ring_rst_n (
    .pad (ring_rst_n),
    .p2c (ring_rst_n_core)
  );

  sg13g2_IOPadIn u_pad_ring_din (
    .pad (ring_din),
    .p2c (ring_din_core)
  );

  sg13g2_IOPadIn u_pad_ring_latch (
    .pad (ring_latch),
    .p2c (ring_latch_core)
  );

  sg13g2_IOPadOut4mA u_pad_ring_dout (
    .c2p (ring_dout_core),
    .pad (ring_dout)
  );

  // ==========================================================================
  // West edge, south to north
  // ==========================================================================

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_w ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_w ();

  sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (test_mode_core)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (scan_en_core)
  );

  sg13g2_IOPadIn u_pad_scan_in_3 (
    .pad (scan_in[3]),
    .p2c (scan_in_core[3])
  );

  sg13g2_IOPadIn u_pad_scan_in_2 (
    .pad (scan_in[2]),
    .p2c (scan_in_core[2])
  );

  sg13g2_IOPadIn u_pad_scan_in_1 (
    .pad (scan_in[1]),
    .p2c (scan_in_core[1])
  );

  sg13g2_IOPadIn u_pad_scan_in_0 (
    .pad (scan_in[0]),
    .p2c (scan_in_core[0])
  );

  sg13g2_IOPadOut4mA u_pad_scan_out_3 (
    .c2p (scan_out_core[3]),
    .pad (scan_out[3])
  );

  sg13g2_IOPadOut4mA u_pad_scan_out_2 (
    .c2p (scan_out_core[2]),
    .pad (scan_out[2])
  );

  sg13g2_IOPadOut4mA u_pad_scan_out_1 (
    .c2p (scan_out_core[1]),
    .pad (scan_out[1])
  );

  sg13g2_IOPadOut4mA u_pad_scan_out_0 (
    .c2p (scan_out_core[0]),
    .pad (scan_out[0])
  );

  // ==========================================================================
  // Core
  // ==========================================================================

  racon_core #(
    .TAPS (TAPS)
  ) u_core (
    .adc_clk     (adc_clk_core),
    .adc_iq      (adc_iq_core),
    .adc_data    (adc_data_core),
    .core_clk    (core_clk_core),
    .core_rst_n  (core_rst_n_core),
    .ring_clk    (ring_clk_core),
    .ring_rst_n  (ring_rst_n_core),
    .ring_din    (ring_din_core),
    .ring_latch  (ring_latch_core),
    .ring_dout   (ring_dout_core),
    .synth_lock  (synth_lock_core),
    .synth_clk   (synth_clk_core),
    .synth_word  (synth_word_core),
    .synth_load  (synth_load_core),
    .synth_key   (synth_key_core),
    .synth_tr    (synth_tr_core),
    .synth_pa_en (synth_pa_en_core),
    .test_mode   (test_mode_core),
    .scan_en     (scan_en_core),
    .scan_in     (scan_in_core),
    .scan_out    (scan_out_core)
  );

endmodule
