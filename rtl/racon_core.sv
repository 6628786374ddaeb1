// ============================================================================
// racon_core.sv
// Core logic, memories, clocks and resets
// ============================================================================

module racon_core #(
  parameter int TAPS = 4
) (
  input  logic        adc_clk,
  input  logic        adc_iq,
  input  logic [11:0] adc_data,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_din,
  input  logic        ring_latch,
  output logic        ring_dout,
  input  logic        synth_lock,
  output logic        synth_clk,
  output logic [11:0] synth_word,
  output logic        synth_load,
  output logic        synth_key,
  output logic        synth_tr,
  output logic        synth_pa_en,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk;
  logic rst_n;
  logic capture_clk;
  logic capture_rst_n;
  logic register_clk;
  logic register_rst_n;

  assign clk = core_clk;

  racon_clocks u_clocks (
    .core_clk        (core_clk),
    .adc_clk_pin     (adc_clk),
    .ring_clk_pin    (ring_clk),
    .core_rst_n      (core_rst_n),
    .ring_rst_n      (ring_rst_n),
    .test_mode       (test_mode),
    .adc_clk         (capture_clk),
    .ring_clk        (register_clk),
    .core_rst_sync_n (rst_n),
    .adc_rst_sync_n  (capture_rst_n),
    .ring_rst_sync_n (register_rst_n)
  );

  // Scan chains are stitched in the layout; until then their outputs are tied
  assign scan_out = 4'b0000;

  // ==========================================================================
  // Shared control
  // ==========================================================================

  logic        bist_hold;
  logic        clear_req;
  logic [7:0]  bist_command;
  logic [10:0] bist_fail;
  logic [87:0] bist_fail_address;

  logic        cfg_detect_en;
  logic        cfg_coef_bank;
  logic        cfg_keyer_en;
  logic [7:0]  cfg_floor_k;
  logic [7:0]  cfg_peak_fraction;
  logic [4:0]  cfg_width_min;
  logic [4:0]  cfg_width_max;
  logic [15:0] cfg_start_delay;
  logic [15:0] cfg_lock_timeout;
  logic [7:0]  cfg_lock_blank;
  logic [7:0]  cfg_code_start;

  logic [3:0]  win_req;
  logic        win_we;
  logic [7:0]  win_addr;
  logic [63:0] win_wdata;
  logic [3:0]  win_done;
  logic [63:0] coef_win_rdata;
  logic [31:0] cal_win_rdata;
  logic [15:0] code_win_rdata;
  logic [63:0] log_win_rdata;

  // ==========================================================================
  // Capture
  // ==========================================================================

  logic        sample_valid;
  logic [11:0] sample_i;
  logic [11:0] sample_q;
  logic        overflow_pulse;

  adc_capture u_capture (
    .adc_clk        (capture_clk),
    .adc_rst_n      (capture_rst_n),
    .adc_iq         (adc_iq),
    .adc_data       (adc_data),
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .sample_valid   (sample_valid),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .overflow_pulse (overflow_pulse)
  );

  // ==========================================================================
  // Polyphase filter and delay-line memories
  // ==========================================================================

  logic                 clear_busy;
  logic                 dl_wr_en;
  logic [7:0]           dl_wr_addr;
  logic [31:0]          dl_wr_data;
  logic                 dl_rd_en;
  logic [TAPS*8-1:0]    dl_rd_addr;
  logic [TAPS*32-1:0]   dl_rd_data;
  logic                 coef_en;
  logic [5:0]           coef_addr;
  logic [63:0]          coef_rdata;
  logic                 fft_valid;
  logic                 fft_first;
  logic [17:0]          fft_re;
  logic [17:0]          fft_im;

  pfb_filter #(
    .TAPS (TAPS)
  ) u_filter (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .sample_valid  (sample_valid),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .cfg_coef_bank (cfg_coef_bank),
    .clear_req     (clear_req),
    .bist_hold     (bist_hold),
    .clear_busy    (clear_busy),
    .frame_start   (),
    .idle          (),
    .dl_wr_en      (dl_wr_en),
    .dl_wr_addr    (dl_wr_addr),
    .dl_wr_data    (dl_wr_data),
    .dl_rd_en      (dl_rd_en),
    .dl_rd_addr    (dl_rd_addr),
    .dl_rd_data    (dl_rd_data),
    .coef_en       (coef_en),
    .coef_addr     (coef_addr),
    .coef_rdata    (coef_rdata),
    .fft_valid     (fft_valid),
    .fft_first     (fft_first),
    .fft_re        (fft_re),
    .fft_im        (fft_im)
  );

  for (genvar k = 0; k < TAPS; k++) begin : dl_ram
    sram_2p u_sram (
      .clk               (clk),
      .rst_n             (rst_n),
      .bist_hold         (bist_hold),
      .wr_en             (dl_wr_en),
      .wr_addr           (dl_wr_addr),
      .wr_data           (dl_wr_data),
      .rd_en             (dl_rd_en),
      .rd_addr           (dl_rd_addr[8*k +: 8]),
      .rd_data           (dl_rd_data[32*k +: 32]),
      .bist_command      (bist_command),
      .bist_fail         (bist_fail[k]),
      .bist_fail_address (bist_fail_address[8*k +: 8])
    );
  end

  // BIST_RESULT keeps indices 0 to 4 for the delay lines at every tap count
  for (genvar k = TAPS; k < 5; k++) begin : g_no_delay_line
    assign bist_fail[k]                 = 1'b0;
    assign bist_fail_address[8*k +: 8] = 8'd0;
  end

  sram_1p #(
    .DEPTH (64),
    .WIDTH (64)
  ) coef_ram (
    .clk               (clk),
    .rst_n             (rst_n),
    .bist_hold         (bist_hold),
    .en                (coef_en),
    .we                (1'b0),
    .addr              (coef_addr),
    .wdata             (64'd0),
    .rdata             (coef_rdata),
    .win_req           (win_req[0]),
    .win_we            (win_we),
    .win_addr          (win_addr[5:0]),
    .win_wdata         (win_wdata),
    .win_done          (win_done[0]),
    .win_rdata         (coef_win_rdata),
    .bist_command      (bist_command),
    .bist_fail         (bist_fail[5]),
    .bist_fail_address (bist_fail_address[40 +: 8])
  );

  // ==========================================================================
  // FFT
  // ==========================================================================

  logic        bin_valid;
  logic [4:0]  bin_index;
  logic        bin_last;
  logic [22:0] bin_re;
  logic [22:0] bin_im;

  fft32 u_fft (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear_req (clear_req),
    .in_valid  (fft_valid),
    .in_first  (fft_first),
    .in_re     (fft_re),
    .in_im     (fft_im),
    .out_valid (bin_valid),
    .out_bin   (bin_index),
    .out_last  (bin_last),
    .out_re    (bin_re),
    .out_im    (bin_im),
    .idle      ()
  );

  // ==========================================================================
  // Detector with history and state memories
  // ==========================================================================

  logic        hist_wr_en;
  logic [7:0]  hist_wr_addr;
  logic [31:0] hist_wr_data;
  logic        hist_rd_en;
  logic [7:0]  hist_rd_addr;
  logic [31:0] hist_rd_data;
  logic        state_wr_en;
  logic [7:0]  state_wr_addr;
  logic [31:0] state_wr_data;
  logic        state_rd_en;
  logic [7:0]  state_rd_addr;
  logic [31:0] state_rd_data;

  logic        keyer_idle;
  logic        tuned_wait;
  logic [4:0]  tuned_bin;
  logic        tuned_move;
  logic [4:0]  tuned_move_bin;
  logic        retune_req;
  logic [4:0]  retune_bin;
  logic [2:0]  retune_frac;
  logic        outcome_valid;
  logic [1:0]  outcome_kind;
  logic [4:0]  outcome_bin;
  logic [2:0]  outcome_frac;

  logic        desc_push;
  logic        desc_best;
  logic        desc_tuned;
  logic [5:0]  desc_pk;
  logic [4:0]  desc_width;
  logic [4:0]  desc_bin;
  logic [2:0]  desc_frac;
  logic [23:0] desc_onset;
  logic        desc_release;
  logic        desc_mark_best;

  logic        detector_holdoff;
  logic [23:0] frame_count;
  logic        frame_boundary;

  bin_detector #(
    .TAPS (TAPS)
  ) u_detector (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .bin_valid         (bin_valid),
    .bin_index         (bin_index),
    .bin_last          (bin_last),
    .bin_re            (bin_re),
    .bin_im            (bin_im),
    .cfg_detect_en     (cfg_detect_en),
    .cfg_keyer_en      (cfg_keyer_en),
    .cfg_floor_k       (cfg_floor_k),
    .cfg_peak_fraction (cfg_peak_fraction),
    .cfg_width_min     (cfg_width_min),
    .cfg_width_max     (cfg_width_max),
    .clear_req         (clear_req),
    .bist_hold         (bist_hold),
    .hist_wr_en        (hist_wr_en),
    .hist_wr_addr      (hist_wr_addr),
    .hist_wr_data      (hist_wr_data),
    .hist_rd_en        (hist_rd_en),
    .hist_rd_addr      (hist_rd_addr),
    .hist_rd_data      (hist_rd_data),
    .state_wr_en       (state_wr_en),
    .state_wr_addr     (state_wr_addr),
    .state_wr_data     (state_wr_data),
    .state_rd_en       (state_rd_en),
    .state_rd_addr     (state_rd_addr),
    .state_rd_data     (state_rd_data),
    .keyer_idle        (keyer_idle),
    .tuned_wait        (tuned_wait),
    .tuned_bin         (tuned_bin),
    .tuned_move        (tuned_move),
    .tuned_move_bin    (tuned_move_bin),
    .retune_req        (retune_req),
    .retune_bin        (retune_bin),
    .retune_frac       (retune_frac),
    .outcome_valid     (outcome_valid),
    .outcome_kind      (outcome_kind),
    .outcome_bin       (outcome_bin),
    .outcome_frac      (outcome_frac),
    .desc_push         (desc_push),
    .desc_best         (desc_best),
    .desc_tuned        (desc_tuned),
    .desc_pk           (desc_pk),
    .desc_width        (desc_width),
    .desc_bin          (desc_bin),
    .desc_frac         (desc_frac),
    .desc_onset        (desc_onset),
    .desc_release      (desc_release),
    .desc_mark_best    (desc_mark_best),
    .holdoff           (detector_holdoff),
    .frame_count       (frame_count),
    .frame_boundary    (frame_boundary)
  );

  sram_2p hist_ram (
    .clk               (clk),
    .rst_n             (rst_n),
    .bist_hold         (bist_hold),
    .wr_en             (hist_wr_en),
    .wr_addr           (hist_wr_addr),
    .wr_data           (hist_wr_data),
    .rd_en             (hist_rd_en),
    .rd_addr           (hist_rd_addr),
    .rd_data           (hist_rd_data),
    .bist_command      (bist_command),
    .bist_fail         (bist_fail[6]),
    .bist_fail_address (bist_fail_address[48 +: 8])
  );

  sram_2p state_ram (
    .clk               (clk),
    .rst_n             (rst_n),
    .bist_hold         (bist_hold),
    .wr_en             (state_wr_en),
    .wr_addr           (state_wr_addr),
    .wr_data           (state_wr_data),
    .rd_en             (state_rd_en),
    .rd_addr           (state_rd_addr),
    .rd_data           (state_rd_data),
    .bist_command      (bist_command),
    .bist_fail         (bist_fail[7]),
    .bist_fail_address (bist_fail_address[56 +: 8])
  );

  // ==========================================================================
  // Lookup with calibration memory
  // ==========================================================================

  logic        key_lookup_req;
  logic [4:0]  key_lookup_bin;
  logic [2:0]  key_lookup_frac;
  logic        key_lookup_grant;
  logic        desc_lookup_req;
  logic [7:0]  desc_lookup_address;
  logic        desc_lookup_grant;
  logic        cal_en;
  logic [7:0]  cal_addr;
  logic [31:0] cal_rdata;
  logic        retune_word_valid;
  logic        key_word_valid;
  logic        desc_word_valid;
  logic [11:0] lookup_word;

  tune_lookup u_lookup (
    .clk                 (clk),
    .rst_n               (rst_n),
    .bist_hold           (bist_hold),
    .retune_req          (retune_req),
    .retune_bin          (retune_bin),
    .retune_frac         (retune_frac),
    .key_lookup_req      (key_lookup_req),
    .key_lookup_bin      (key_lookup_bin),
    .key_lookup_frac     (key_lookup_frac),
    .key_lookup_grant    (key_lookup_grant),
    .desc_lookup_req     (desc_lookup_req),
    .desc_lookup_address (desc_lookup_address),
    .desc_lookup_grant   (desc_lookup_grant),
    .cal_en              (cal_en),
    .cal_addr            (cal_addr),
    .cal_rdata           (cal_rdata),
    .retune_word_valid   (retune_word_valid),
    .key_word_valid      (key_word_valid),
    .desc_word_valid     (desc_word_valid),
    .lookup_word         (lookup_word)
  );

  sram_1p #(
    .DEPTH (256),
    .WIDTH (32)
  ) cal_ram (
    .clk               (clk),
    .rst_n             (rst_n),
    .bist_hold         (bist_hold),
    .en                (cal_en),
    .we                (1'b0),
    .addr              (cal_addr),
    .wdata             (32'd0),
    .rdata             (cal_rdata),
    .win_req           (win_req[1]),
    .win_we            (win_we),
    .win_addr          (win_addr),
    .win_wdata         (win_wdata[31:0]),
    .win_done          (win_done[1]),
    .win_rdata         (cal_win_rdata),
    .bist_command      (bist_command),
    .bist_fail         (bist_fail[9]),
    .bist_fail_address (bist_fail_address[72 +: 8])
  );

  // ==========================================================================
  // Descriptor log with its memory
  // ==========================================================================

  logic        log_en;
  logic        log_we;
  logic [7:0]  log_addr;
  logic [63:0] log_wdata;
  logic [7:0]  log_wr_ptr;
  logic [23:0] log_count;

  descriptor_log u_log (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .bist_hold           (bist_hold),
    .desc_push           (desc_push),
    .desc_best           (desc_best),
    .desc_tuned          (desc_tuned),
    .desc_pk             (desc_pk),
    .desc_width          (desc_width),
    .desc_bin            (desc_bin),
    .desc_frac           (desc_frac),
    .desc_onset          (desc_onset),
    .desc_release        (desc_release),
    .desc_mark_best      (desc_mark_best),
    .desc_lookup_req     (desc_lookup_req),
    .desc_lookup_address (desc_lookup_address),
    .desc_lookup_grant   (desc_lookup_grant),
    .desc_word_valid     (desc_word_valid),
    .lookup_word         (lookup_word),
    .log_en              (log_en),
    .log_we              (log_we),
    .log_addr            (log_addr),
    .log_wdata           (log_wdata),
    .log_wr_ptr          (log_wr_ptr),
    .log_count           (log_count)
  );

  // The window never writes log_ram
  sram_1p #(
    .DEPTH (256),
    .WIDTH (64)
  ) log_ram (
    .clk               (clk),
    .rst_n             (rst_n),
    .bist_hold         (bist_hold),
    .en                (log_en),
    .we                (log_we),
    .addr              (log_addr),
    .wdata             (log_wdata),
    .rdata             (),
    .win_req           (win_req[3]),
    .win_we            (1'b0),
    .win_addr          (win_addr),
    .win_wdata         (win_wdata),
    .win_done          (win_done[3]),
    .win_rdata         (log_win_rdata),
    .bist_command      (bist_command),
    .bist_fail         (bist_fail[8]),
    .bist_fail_address (bist_fail_address[64 +: 8])
  );

  // ==========================================================================
  // Keyer with code memory
  // ==========================================================================

  logic        code_en;
  logic [7:0]  code_addr;
  logic [15:0] code_rdata;
  logic [11:0] port_word;
  logic        lock_sync;
  logic        load_strobe;
  logic [11:0] load_word;
  logic        key;
  logic        tr;
  logic        pa_en;
  logic        lock_timeout_pulse;

  reply_keyer u_keyer (
    .clk                (clk),
    .rst_n              (rst_n),
    .clear_req          (clear_req),
    .bist_hold          (bist_hold),
    .cfg_keyer_en       (cfg_keyer_en),
    .cfg_start_delay    (cfg_start_delay),
    .cfg_lock_timeout   (cfg_lock_timeout),
    .cfg_lock_blank     (cfg_lock_blank),
    .cfg_code_start     (cfg_code_start),
    .retune_req         (retune_req),
    .retune_bin         (retune_bin),
    .outcome_valid      (outcome_valid),
    .outcome_kind       (outcome_kind),
    .outcome_bin        (outcome_bin),
    .outcome_frac       (outcome_frac),
    .keyer_idle         (keyer_idle),
    .tuned_wait         (tuned_wait),
    .tuned_bin          (tuned_bin),
    .tuned_move         (tuned_move),
    .tuned_move_bin     (tuned_move_bin),
    .key_lookup_req     (key_lookup_req),
    .key_lookup_bin     (key_lookup_bin),
    .key_lookup_frac    (key_lookup_frac),
    .key_lookup_grant   (key_lookup_grant),
    .retune_word_valid  (retune_word_valid),
    .key_word_valid     (key_word_valid),
    .lookup_word        (lookup_word),
    .port_word          (port_word),
    .lock_sync          (lock_sync),
    .load_strobe        (load_strobe),
    .load_word          (load_word),
    .key                (key),
    .tr                 (tr),
    .pa_en              (pa_en),
    .lock_timeout_pulse (lock_timeout_pulse),
    .code_en            (code_en),
    .code_addr          (code_addr),
    .code_rdata         (code_rdata)
  );

  sram_1p #(
    .DEPTH (256),
    .WIDTH (16)
  ) code_ram (
    .clk               (clk),
    .rst_n             (rst_n),
    .bist_hold         (bist_hold),
    .en                (code_en),
    .we                (1'b0),
    .addr              (code_addr),
    .wdata             (16'd0),
    .rdata             (code_rdata),
    .win_req           (win_req[2]),
    .win_we            (win_we),
    .win_addr          (win_addr),
    .win_wdata         (win_wdata[15:0]),
    .win_done          (win_done[2]),
    .win_rdata         (code_win_rdata),
    .bist_command      (bist_command),
    .bist_fail         (bist_fail[10]),
    .bist_fail_address (bist_fail_address[80 +: 8])
  );

  // ==========================================================================
  // Synthesizer port
  // ==========================================================================

  synth_port u_synth (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .synth_lock  (synth_lock),
    .load_strobe (load_strobe),
    .load_word   (load_word),
    .key         (key),
    .tr          (tr),
    .pa_en       (pa_en),
    .port_word   (port_word),
    .lock_sync   (lock_sync),
    .synth_word  (synth_word),
    .synth_load  (synth_load),
    .synth_key   (synth_key),
    .synth_tr    (synth_tr),
    .synth_pa_en (synth_pa_en),
    .half_clk    (synth_clk)
  );

  // ==========================================================================
  // Register ring and bridge
  // ==========================================================================

  logic [76:0] cfg_word;
  logic        cfg_changed;
  logic        mem_launch;
  logic        mem_write;
  logic [1:0]  mem_select;
  logic [7:0]  mem_address;
  logic [63:0] mem_wdata;
  logic        mem_busy;
  logic        mem_done;
  logic [63:0] mem_rdata;
  logic        bist_launch;
  logic        bist_ready;
  logic        ring_core_reset;
  logic        ring_holdoff;
  logic        ring_bist_busy;
  logic        ring_bist_done;
  logic [24:0] ring_bist_result;
  logic [31:0] ring_log_status;
  logic [23:0] ring_frame_count;
  logic        ring_lock_timeout_event;
  logic        ring_overflow_event;

  reg_ring u_ring (
    .clk                (register_clk),
    .rst_n              (register_rst_n),
    .scan_en            (scan_en),
    .ring_din           (ring_din),
    .ring_latch         (ring_latch),
    .ring_dout          (ring_dout),
    .cfg_word           (cfg_word),
    .cfg_changed        (cfg_changed),
    .mem_launch         (mem_launch),
    .mem_write          (mem_write),
    .mem_select         (mem_select),
    .mem_address        (mem_address),
    .mem_wdata          (mem_wdata),
    .mem_busy           (mem_busy),
    .mem_done           (mem_done),
    .mem_rdata          (mem_rdata),
    .bist_launch        (bist_launch),
    .bist_ready         (bist_ready),
    .core_reset         (ring_core_reset),
    .holdoff            (ring_holdoff),
    .bist_busy          (ring_bist_busy),
    .bist_done          (ring_bist_done),
    .bist_result        (ring_bist_result),
    .log_status         (ring_log_status),
    .frame_count        (ring_frame_count),
    .lock_timeout_event (ring_lock_timeout_event),
    .overflow_event     (ring_overflow_event)
  );

  logic        bist_start;
  logic        bist_busy;
  logic        bist_done;
  logic [24:0] bist_result;

  cfg_bridge u_bridge (
    .ring_clk                (register_clk),
    .ring_rst_n              (register_rst_n),
    .cfg_word                (cfg_word),
    .cfg_changed             (cfg_changed),
    .mem_launch              (mem_launch),
    .mem_write               (mem_write),
    .mem_select              (mem_select),
    .mem_address             (mem_address),
    .mem_wdata               (mem_wdata),
    .mem_busy                (mem_busy),
    .mem_done                (mem_done),
    .mem_rdata               (mem_rdata),
    .bist_launch             (bist_launch),
    .bist_ready              (bist_ready),
    .ring_core_reset         (ring_core_reset),
    .ring_holdoff            (ring_holdoff),
    .ring_bist_busy          (ring_bist_busy),
    .ring_bist_done          (ring_bist_done),
    .ring_bist_result        (ring_bist_result),
    .ring_log_status         (ring_log_status),
    .ring_frame_count        (ring_frame_count),
    .ring_lock_timeout_event (ring_lock_timeout_event),
    .ring_overflow_event     (ring_overflow_event),
    .clk                     (clk),
    .rst_n                   (rst_n),
    .scan_en                 (scan_en),
    .frame_boundary          (frame_boundary),
    .cfg_detect_en           (cfg_detect_en),
    .cfg_coef_bank           (cfg_coef_bank),
    .cfg_keyer_en            (cfg_keyer_en),
    .cfg_floor_k             (cfg_floor_k),
    .cfg_peak_fraction       (cfg_peak_fraction),
    .cfg_width_min           (cfg_width_min),
    .cfg_width_max           (cfg_width_max),
    .cfg_start_delay         (cfg_start_delay),
    .cfg_lock_timeout        (cfg_lock_timeout),
    .cfg_lock_blank          (cfg_lock_blank),
    .cfg_code_start          (cfg_code_start),
    .win_req                 (win_req),
    .win_we                  (win_we),
    .win_addr                (win_addr),
    .win_wdata               (win_wdata),
    .win_done                (win_done),
    .coef_win_rdata          (coef_win_rdata),
    .cal_win_rdata           (cal_win_rdata),
    .code_win_rdata          (code_win_rdata),
    .log_win_rdata           (log_win_rdata),
    .bist_start              (bist_start),
    .holdoff                 (detector_holdoff | clear_busy),
    .bist_busy               (bist_busy),
    .bist_done               (bist_done),
    .bist_result             (bist_result),
    .log_wr_ptr              (log_wr_ptr),
    .log_count               (log_count),
    .frame_count             (frame_count),
    .lock_timeout_pulse      (lock_timeout_pulse),
    .overflow_pulse          (overflow_pulse)
  );

  // ==========================================================================
  // Memory BIST
  // ==========================================================================

  mbist_ctrl u_mbist (
    .clk          (clk),
    .rst_n        (rst_n),
    .launch       (bist_start),
    .fail         (bist_fail),
    .fail_address (bist_fail_address),
    .command      (bist_command),
    .bist_hold    (bist_hold),
    .clear_req    (clear_req),
    .busy         (bist_busy),
    .done         (bist_done),
    .result       (bist_result)
  );

endmodule
