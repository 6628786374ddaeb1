// ============================================================================
// detector_tb.sv
// Unit testbench for the detection chain
// ============================================================================

`timescale 1ns / 1ps

module detector_tb;

  localparam real PERIOD_NS  = 7.1428;
  localparam int  MAX_FRAMES = 512;
  localparam int  MAX_EVENTS = 256;

  // ==========================================================================
  // Clock, reset and cycle count
  // ==========================================================================

  // Reset starts high so that its first assertion is an edge
  logic   clk = 1'b0;
  logic   rst_n = 1'b1;
  logic   started = 1'b0;
  longint cycle = 0;
  int     errors = 0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  logic        bin_valid = 1'b0;
  logic [4:0]  bin_index = 5'd0;
  logic        bin_last = 1'b0;
  logic [22:0] bin_re = 23'd0;
  logic [22:0] bin_im = 23'd0;

  logic        cfg_detect_en = 1'b0;
  logic        cfg_keyer_en = 1'b0;
  logic [7:0]  cfg_floor_k = 8'd0;
  logic [7:0]  cfg_peak_fraction = 8'd0;
  logic [4:0]  cfg_width_min = 5'd1;
  logic [4:0]  cfg_width_max = 5'd31;
  logic [15:0] cfg_start_delay = 16'd0;
  logic [15:0] cfg_lock_timeout = 16'h0100;
  logic [7:0]  cfg_lock_blank = 8'h20;
  logic [7:0]  cfg_code_start = 8'd0;

  logic        clear_req = 1'b0;
  logic        bist_hold = 1'b0;
  logic        synth_lock = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;

  // ==========================================================================
  // Chain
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
  logic        log_en;
  logic        log_we;
  logic [7:0]  log_addr;
  logic [63:0] log_wdata;
  logic [63:0] log_rdata;
  logic        cal_en;
  logic [7:0]  cal_addr;
  logic [31:0] cal_rdata;
  logic        code_en;
  logic [7:0]  code_addr;
  logic [15:0] code_rdata;

  logic        keyer_idle;
  logic        tuned_wait;
  logic [4:0]  tuned_bin;
  logic        retune_req;
  logic [4:0]  retune_bin;
  logic [2:0]  retune_frac;
  logic        outcome_valid;
  logic [1:0]  outcome_kind;
  logic [4:0]  outcome_bin;
  logic [2:0]  outcome_frac;
  logic        tuned_move;
  logic [4:0]  tuned_move_bin;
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
  logic        desc_lookup_req;
  logic [7:0]  desc_lookup_address;
  logic        desc_lookup_grant;
  logic        key_lookup_req;
  logic [4:0]  key_lookup_bin;
  logic [2:0]  key_lookup_frac;
  logic        key_lookup_grant;
  logic        retune_word_valid;
  logic        key_word_valid;
  logic        desc_word_valid;
  logic [11:0] lookup_word;
  logic [11:0] port_word;
  logic        lock_sync;
  logic        load_strobe;
  logic [11:0] load_word;
  logic        key;
  logic        tr;
  logic        pa_en;

  logic        holdoff;
  logic        lock_timeout_pulse;
  logic [7:0]  log_wr_ptr;
  logic [23:0] log_count;
  logic [23:0] frame_count;
  logic        frame_boundary;
  logic [11:0] synth_word;
  logic        synth_load;
  logic        synth_key;
  logic        synth_tr;
  logic        synth_pa_en;
  logic        half_clk;

  bin_detector u_detector (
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
    .retune_req        (retune_req),
    .retune_bin        (retune_bin),
    .retune_frac       (retune_frac),
    .outcome_valid     (outcome_valid),
    .outcome_kind      (outcome_kind),
    .outcome_bin       (outcome_bin),
    .outcome_frac      (outcome_frac),
    .tuned_move        (tuned_move),
    .tuned_move_bin    (tuned_move_bin),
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
    .holdoff           (holdoff),
    .frame_count       (frame_count),
    .frame_boundary    (frame_boundary)
  );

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
    .tuned_move         (tuned_move),
    .tuned_move_bin     (tuned_move_bin),
    .keyer_idle         (keyer_idle),
    .tuned_wait         (tuned_wait),
    .tuned_bin          (tuned_bin),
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
    .half_clk    (half_clk)
  );

  // ==========================================================================
  // Memories
  // ==========================================================================

  // The wrappers drop enables during reset and one cycle after bist_hold
  logic bist_hold_delayed = 1'b0;
  logic blocked;

  always @(posedge clk) begin
    bist_hold_delayed <= bist_hold;
  end

  assign blocked = bist_hold | bist_hold_delayed;

  detector_ram_2p hist_ram (
    .clk     (clk),
    .rst_n   (rst_n & started),
    .blocked (blocked),
    .wr_en   (hist_wr_en),
    .wr_addr (hist_wr_addr),
    .wr_data (hist_wr_data),
    .rd_en   (hist_rd_en),
    .rd_addr (hist_rd_addr),
    .rd_data (hist_rd_data)
  );

  detector_ram_2p state_ram (
    .clk     (clk),
    .rst_n   (rst_n & started),
    .blocked (blocked),
    .wr_en   (state_wr_en),
    .wr_addr (state_wr_addr),
    .wr_data (state_wr_data),
    .rd_en   (state_rd_en),
    .rd_addr (state_rd_addr),
    .rd_data (state_rd_data)
  );

  detector_ram_1p #(.DEPTH(256), .WIDTH(64)) log_ram (
    .clk     (clk),
    .rst_n   (rst_n & started),
    .blocked (blocked),
    .en      (log_en),
    .we      (log_we),
    .addr    (log_addr),
    .wdata   (log_wdata),
    .rdata   (log_rdata)
  );

  detector_ram_1p #(.DEPTH(256), .WIDTH(32)) cal_ram (
    .clk     (clk),
    .rst_n   (rst_n & started),
    .blocked (blocked),
    .en      (cal_en),
    .we      (1'b0),
    .addr    (cal_addr),
    .wdata   (32'd0),
    .rdata   (cal_rdata)
  );

  detector_ram_1p #(.DEPTH(256), .WIDTH(16)) code_ram (
    .clk     (clk),
    .rst_n   (rst_n & started),
    .blocked (blocked),
    .en      (code_en),
    .we      (1'b0),
    .addr    (code_addr),
    .wdata   (16'd0),
    .rdata   (code_rdata)
  );

  // ==========================================================================
  // Synthesizer model
  // ==========================================================================

  // Lock falls at each load seen on the port and returns lock_delay core
  // cycles later, unless lock_stuck_low holds it down.
  int     lock_delay = 8;
  logic   lock_stuck_low = 1'b0;
  longint lock_return = 0;

  always @(posedge half_clk) begin
    if (synth_load) begin
      lock_return = cycle + longint'(lock_delay);
    end
  end

  always @(negedge clk) begin
    synth_lock = !lock_stuck_low && (cycle >= lock_return);
  end

  // ==========================================================================
  // Expected results
  // ==========================================================================

  logic [22:0] x_re [MAX_FRAMES][32];
  logic [22:0] x_im [MAX_FRAMES][32];
  logic [13:0] m_expected [MAX_FRAMES][32];
  logic [31:0] q_expected [MAX_FRAMES];
  logic [31:0] state_expected [MAX_FRAMES][32];
  int          frame_total;
  int          cutoff_frame;
  int          reply_cycles;

  int          retune_total;
  int          retune_frame [MAX_EVENTS];
  string       retune_kind [MAX_EVENTS];
  int          retune_bin_expected [MAX_EVENTS];
  int          retune_frac_expected [MAX_EVENTS];
  logic [11:0] retune_word_expected [MAX_EVENTS];

  int          descriptor_total;
  logic [63:0] descriptor_expected [MAX_EVENTS];
  logic [63:0] descriptor_mask [MAX_EVENTS];

  // Next line that is not a comment, or an empty string at the end
  function automatic string next_line(input int fd);
    string line;
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      if (line.len() > 1 && line.substr(0, 1) != "//") begin
        return line;
      end
    end
    return "";
  endfunction

  function automatic int open_case(input string folder, input string name);
    int fd;
    fd = $fopen({folder, "/", name}, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s/%s", folder, name);
    end
    return fd;
  endfunction

  task automatic load_case(input string folder);
    int    fd;
    string line;
    string name;
    int    address;
    int    value;
    int    frame;
    int    bin;
    int    frac;
    int    word;
    logic [63:0] wide;
    logic [63:0] mask;
    logic [31:0] cal_image [256];

    // Configuration
    fd = open_case(folder, "config.txt");
    reply_cycles = 0;
    for (line = next_line(fd); line != ""; line = next_line(fd)) begin
      if ($sscanf(line, "%s 0x%h 0x%h", name, address, value) == 3) begin
        case (name)
          "CONTROL": begin
            cfg_detect_en = value[0];
            cfg_keyer_en  = value[2];
          end
          "FLOOR_K":       cfg_floor_k       = value[7:0];
          "PEAK_FRACTION": cfg_peak_fraction = value[7:0];
          "WIDTH_LIMITS": begin
            cfg_width_min = value[4:0];
            cfg_width_max = value[12:8];
          end
          "START_DELAY":   cfg_start_delay   = value[15:0];
          "LOCK_TIMEOUT":  cfg_lock_timeout  = value[15:0];
          "LOCK_BLANK":    cfg_lock_blank    = value[7:0];
          "CODE_START":    cfg_code_start    = value[7:0];
          default: ;
        endcase
      end else if ($sscanf(line, "%s %d", name, value) == 2 && name == "reply_cycles") begin
        reply_cycles = value;
      end
    end
    $fclose(fd);

    // Calibration image
    fd = open_case(folder, "cal_ram.hex");
    for (int a = 0; a < 256; a++) begin
      line = next_line(fd);
      void'($sscanf(line, "%h", cal_image[a]));
      cal_ram.memory[a] = cal_image[a];
    end
    $fclose(fd);

    // FFT outputs
    fd = open_case(folder, "x.hex");
    frame_total = 0;
    for (line = next_line(fd); line != ""; line = next_line(fd)) begin
      frame = frame_total;
      for (int b = 0; b < 32; b++) begin
        if (b > 0) begin
          line = next_line(fd);
        end
        void'($sscanf(line, "%h %h", x_re[frame][b], x_im[frame][b]));
      end
      frame_total++;
    end
    $fclose(fd);

    // Levels, qualification and state words
    fd = open_case(folder, "m.hex");
    for (int f = 0; f < frame_total; f++) begin
      for (int b = 0; b < 32; b++) begin
        line = next_line(fd);
        void'($sscanf(line, "%h", m_expected[f][b]));
      end
    end
    $fclose(fd);
    fd = open_case(folder, "q.hex");
    for (int f = 0; f < frame_total; f++) begin
      line = next_line(fd);
      void'($sscanf(line, "%h", q_expected[f]));
    end
    $fclose(fd);
    fd = open_case(folder, "state.hex");
    for (int f = 0; f < frame_total; f++) begin
      for (int b = 0; b < 32; b++) begin
        line = next_line(fd);
        void'($sscanf(line, "%h", state_expected[f][b]));
      end
    end
    $fclose(fd);

    // Retunes, with the frame where the event timing stops being exact
    fd = open_case(folder, "retunes.txt");
    retune_total = 0;
    cutoff_frame = MAX_FRAMES;
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      if ($sscanf(line, "// keyer timing is not exact from frame %d", value) == 1) begin
        cutoff_frame = value;
      end else if (line.len() > 1 && line.substr(0, 1) != "//"
                   && $sscanf(line, "%d %s %d %d %h", frame, name, bin, frac, word) == 5) begin
        retune_frame[retune_total]         = frame;
        retune_kind[retune_total]          = name;
        retune_bin_expected[retune_total]  = bin;
        retune_frac_expected[retune_total] = frac;
        retune_word_expected[retune_total] = word[11:0];
        retune_total++;
      end
    end
    $fclose(fd);

    // Descriptors in log order
    fd = open_case(folder, "descriptors.txt");
    descriptor_total = 0;
    for (line = next_line(fd); line != ""; line = next_line(fd)) begin
      void'($sscanf(line, "%d %h %h", frame, wide, mask));
      descriptor_expected[descriptor_total] = wide;
      descriptor_mask[descriptor_total]     = mask;
      descriptor_total++;
    end
    $fclose(fd);
  endtask

  // One reply element whose length gives the reference model's reply time,
  // which counts eight cycles for lock after the blanking and three to
  // lower the outputs.
  task automatic load_reply_code();
    int units;
    units = (reply_cycles - 3 - 8 - int'(cfg_lock_blank) - 16 * int'(cfg_start_delay)) / 16;
    for (int a = 0; a < 256; a++) begin
      code_ram.memory[a] = 16'd0;
    end
    code_ram.memory[cfg_code_start] = {1'b1, 1'b1, 14'(units)};
  endtask

  // Loads in flight to the port, and frame timing
  typedef struct {
    logic [11:0] word;
    int          frame;
    bit          retune;
  } load_t;

  int          load_total;
  load_t       load_queue [$];
  longint      last_bin_cycle_of [MAX_FRAMES];
  int          frames_sent;
  int          frame_tenths;
  longint      tune_latency_worst;
  longint      keyer_latency_worst;
  bit          cleared_once;

  // ==========================================================================
  // Driving
  // ==========================================================================

  task automatic reset_chain();
    @(negedge clk);
    rst_n          = 1'b0;
    bin_valid      = 1'b0;
    bin_last       = 1'b0;
    clear_req      = 1'b0;
    bist_hold      = 1'b0;
    lock_stuck_low = 1'b0;
    started      = 1'b1;
    cleared_once = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
  endtask

  task automatic clear_memories();
    @(negedge clk);
    clear_req = 1'b1;
    @(negedge clk);
    clear_req = 1'b0;
    repeat (260) @(negedge clk);
    frames_sent  = 0;
    cleared_once = 1'b1;
  endtask

  task automatic wait_cycle(input longint target);
    while (cycle < target) begin
      @(negedge clk);
    end
  endtask

  // Frame f of the loaded arrays, 32 bins on consecutive cycles
  task automatic send_frame(input int f);
    if (frames_sent < MAX_FRAMES) begin
      last_bin_cycle_of[frames_sent] = cycle + 31;
    end
    frames_sent++;
    for (int b = 0; b < 32; b++) begin
      bin_valid = 1'b1;
      bin_index = 5'(b);
      bin_last  = (b == 31);
      bin_re    = x_re[f][b];
      bin_im    = x_im[f][b];
      @(negedge clk);
    end
    bin_valid = 1'b0;
    bin_last  = 1'b0;
  endtask

  // Frames 44.8 core cycles apart, or +frame_tenths tenths of a cycle
  task automatic send_frames(input int first, input int count);
    longint start;
    longint offset;
    start = cycle;
    for (int f = first; f < first + count; f++) begin
      offset = longint'(f) - longint'(first);
      wait_cycle(start + (offset * frame_tenths) / 10);
      send_frame(f);
    end
  endtask

  // A scripted frame in slot f: background level at every bin, and a level
  // at one bin with a quarter of it on each side
  task automatic script_frame(input int f, input int background, input int bin, input int strength);
    int level;
    for (int b = 0; b < 32; b++) begin
      level = background + ((b * 7) % 5);
      if (strength > 0 && b == bin) begin
        level = strength;
      end else if (strength > 0 && (b == bin - 1 || b == bin + 1)) begin
        level = strength / 4;
      end
      x_re[f][b] = 23'(level * 64);
      x_im[f][b] = 23'((b % 3) * 64);
    end
  endtask

  // ==========================================================================
  // Monitors
  // ==========================================================================

  logic        checking = 1'b0;
  int          m_frame;
  int          q_frame;
  logic [31:0] q_mask;
  int          state_checked;
  int          retune_seen;
  int          descriptor_seen;
  int          retune_event_frame;
  int          outcome_event_frame;
  string       outcome_event_name;
  longint      last_load_cycle;
  longint      pa_rise_cycle;
  longint      last_bin_cycle;
  longint      load_sample_cycle;
  int          timeout_pulses;

  task automatic mismatch(input string what);
    errors++;
    $error("%s", what);
  endtask

  // Frame trace with +trace
  logic trace = 1'b0;

  initial begin
    trace = $test$plusargs("trace");
  end

  always @(posedge clk) begin
    if (trace && u_detector.pass2_start) begin
      $display("TRACE cycle %0d: pass 2 of frame %0d, bench frame %0d, ok %b enable %b holdoff %b",
               cycle, frame_count, m_frame, u_detector.frame_ok, u_detector.frame_enable, holdoff);
    end
  end

  // Frame boundary one cycle after bin 0, and after every 64 cycles without bins
  logic frame_boundary_expected = 1'b0;
  int   idle_run = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      frame_boundary_expected <= 1'b0;
      idle_run                <= 0;
    end else begin
      if (started && frame_boundary !== frame_boundary_expected) begin
        mismatch("frame_boundary out of place");
      end
      frame_boundary_expected <= bin_valid ? (bin_index == 5'd0) : (idle_run == 63);
      idle_run                <= bin_valid ? 0 : (idle_run + 1) % 64;
    end
  end

  // No history or state access until the first clear has zeroed them
  always @(posedge clk) begin
    if (rst_n && started && !cleared_once && !clear_req && !u_detector.clearing
        && (hist_rd_en || state_rd_en || (state_wr_en && state_wr_data !== 32'd0))) begin
      mismatch("memory access before the first clear");
    end
  end

  // Levels at the magnitude stage
  always @(posedge clk) begin
    if (checking && u_detector.stage_valid[4]) begin
      if (m_frame < frame_total && u_detector.level !== m_expected[m_frame][u_detector.stage_bin[4]]) begin
        mismatch($sformatf("frame %0d bin %0d: m %h, expected %h", m_frame, u_detector.stage_bin[4],
                           u_detector.level, m_expected[m_frame][u_detector.stage_bin[4]]));
      end
      if (u_detector.stage_last[4]) begin
        m_frame++;
      end
    end
  end

  // Qualification at the pulse update
  always @(posedge clk) begin
    if (checking && u_detector.token_valid[3] && u_detector.pass2_ok) begin
      q_mask[u_detector.token_bin[3]] = u_detector.qualified;
      if (u_detector.token_bin[3] == 5'd31) begin
        q_frame = int'(u_detector.pass2_frame);
        if (q_frame < frame_total && q_mask !== q_expected[q_frame]) begin
          mismatch($sformatf("frame %0d: q %h, expected %h", q_frame, q_mask, q_expected[q_frame]));
        end
      end
    end
  end

  // State words as they are written
  always @(posedge clk) begin
    int frame;
    frame = int'(u_detector.pass2_frame);
    if (checking && state_wr_en && u_detector.token_valid[4]) begin
      if (frame < frame_total && state_wr_data !== state_expected[frame][state_wr_addr[4:0]]) begin
        mismatch($sformatf("frame %0d bin %0d: state %h, expected %h", frame, state_wr_addr,
                           state_wr_data, state_expected[frame][state_wr_addr[4:0]]));
      end
      state_checked++;
    end
  end

  // Retunes, named as the reference model names them
  always @(posedge clk) begin
    if (retune_req) begin
      retune_event_frame = int'(u_detector.pass2_frame);
    end
    if (outcome_valid) begin
      outcome_event_frame = int'(u_detector.pass2_frame);
      case (outcome_kind)
        2'd1:    outcome_event_name = "reload";
        2'd2:    outcome_event_name = "accepted";
        2'd3:    outcome_event_name = "open";
        default: outcome_event_name = "none";
      endcase
    end
    if (load_strobe) begin
      string kind;
      int    frame;
      int    bin;
      int    frac;
      if (retune_word_valid) begin
        kind  = "tune";
        frame = retune_event_frame;
        bin   = int'(retune_bin);
        frac  = int'(retune_frac);
      end else begin
        kind  = outcome_event_name;
        frame = outcome_event_frame;
        bin   = int'(key_lookup_bin);
        frac  = int'(key_lookup_frac);
      end
      load_queue.push_back('{load_word, frame, retune_word_valid});
      load_total++;
      last_load_cycle = cycle;
      if (checking && frame < cutoff_frame) begin
        if (retune_seen >= retune_total) begin
          mismatch($sformatf("frame %0d: unexpected retune %s %0d %0d %h", frame, kind, bin, frac, load_word));
        end else if (frame != retune_frame[retune_seen] || kind != retune_kind[retune_seen]
                     || bin != retune_bin_expected[retune_seen] || frac != retune_frac_expected[retune_seen]
                     || load_word !== retune_word_expected[retune_seen]) begin
          mismatch($sformatf("retune %0d: %0d %s %0d %0d %h, expected %0d %s %0d %0d %h", retune_seen,
                             frame, kind, bin, frac, load_word, retune_frame[retune_seen],
                             retune_kind[retune_seen], retune_bin_expected[retune_seen],
                             retune_frac_expected[retune_seen], retune_word_expected[retune_seen]));
        end
        retune_seen++;
      end
    end
  end

  // Descriptors in log order
  always @(posedge clk) begin
    if (checking && log_en && log_we) begin
      if (descriptor_seen >= descriptor_total) begin
        mismatch($sformatf("unexpected descriptor %h", log_wdata));
      end else if ((log_wdata & descriptor_mask[descriptor_seen])
                   !== (descriptor_expected[descriptor_seen] & descriptor_mask[descriptor_seen])) begin
        mismatch($sformatf("descriptor %0d: %h, expected %h", descriptor_seen, log_wdata,
                           descriptor_expected[descriptor_seen]));
      end
      if (log_addr != 8'(descriptor_seen)) begin
        mismatch($sformatf("descriptor %0d written at %0d", descriptor_seen, log_addr));
      end
      descriptor_seen++;
    end
  end

  // Port as the synthesizer samples it, on the rising edge of its clock
  logic load_seen_last = 1'b0;

  always @(posedge half_clk) begin
    load_t  issued;
    longint latency;
    if (rst_n) begin
      if (synth_load) begin
        load_sample_cycle = cycle;
        if (load_seen_last) begin
          mismatch("synth_load high for two synth_clk cycles");
        end
        if (load_queue.size() == 0) begin
          mismatch("synth_load without a load");
        end else begin
          issued = load_queue.pop_front();
          if (synth_word !== issued.word) begin
            mismatch("synth_word differs from the load");
          end
          if (issued.frame >= 0 && issued.frame < frames_sent) begin
            latency = cycle - last_bin_cycle_of[issued.frame];
            if (issued.retune && latency > tune_latency_worst) begin
              tune_latency_worst = latency;
            end
            if (!issued.retune && latency > keyer_latency_worst) begin
              keyer_latency_worst = latency;
            end
            if ((issued.retune && latency > 25) || (!issued.retune && latency > 80)) begin
              mismatch($sformatf("load of frame %0d sampled %0d cycles after its last bin", issued.frame,
                                 latency));
            end
          end
        end
      end
      load_seen_last = synth_load;
      if ((synth_pa_en && !synth_tr) || (synth_key && !synth_pa_en)) begin
        mismatch("synthesizer port out of order");
      end
    end
  end

  // The amplifier never comes up inside the lock blanking after a load
  logic pa_before = 1'b0;

  always @(posedge clk) begin
    pa_before <= pa_en;
    if (pa_en && !pa_before) begin
      pa_rise_cycle = cycle;
      if (cycle - last_load_cycle <= longint'(cfg_lock_blank)) begin
        mismatch($sformatf("pa_en rose %0d cycles after a load, blank %0d", cycle - last_load_cycle,
                           cfg_lock_blank));
      end
    end
    if (lock_timeout_pulse) begin
      timeout_pulses++;
    end
  end

  // No control output unknown once reset is released
  always @(posedge clk) begin
    if (rst_n && started && $isunknown({holdoff, frame_boundary, frame_count, retune_req, outcome_valid, desc_push,
                             desc_release, log_en, log_count, hist_wr_en, hist_rd_en, state_wr_en,
                             state_rd_en, cal_en, code_en, keyer_idle, tuned_wait, key, tr, pa_en,
                             lock_timeout_pulse, load_strobe, synth_load, synth_key, synth_tr,
                             synth_pa_en, synth_word, half_clk})) begin
      mismatch($sformatf("control output unknown: %b", {holdoff, frame_boundary, ^frame_count, retune_req,
                         outcome_valid, desc_push, desc_release, log_en, ^log_count, hist_wr_en, hist_rd_en,
                         state_wr_en, state_rd_en, cal_en, code_en, keyer_idle, tuned_wait, key, tr, pa_en,
                         lock_timeout_pulse, load_strobe, synth_load, synth_key, synth_tr, synth_pa_en,
                         ^synth_word, half_clk}));
    end
  end

  // ==========================================================================
  // Model cases
  // ==========================================================================

  task automatic run_case(input string folder);
    load_case(folder);
    reset_chain();
    load_reply_code();
    lock_delay      = 8;
    m_frame         = 0;
    state_checked   = 0;
    retune_seen     = 0;
    descriptor_seen = 0;
    load_queue.delete();
    clear_memories();
    checking = 1'b1;
    send_frames(0, frame_total);
    repeat (2000) @(negedge clk);
    checking = 1'b0;

    if (m_frame != frame_total) begin
      mismatch($sformatf("%s: %0d frames reached the magnitude stage of %0d", folder, m_frame, frame_total));
    end
    if (state_checked != 32 * frame_total) begin
      mismatch($sformatf("%s: %0d state writes, expected %0d", folder, state_checked, 32 * frame_total));
    end
    if (retune_seen != retune_total) begin
      mismatch($sformatf("%s: %0d retunes before frame %0d, expected %0d", folder, retune_seen,
                         cutoff_frame, retune_total));
    end
    if (descriptor_seen != descriptor_total || log_count != 24'(descriptor_total)) begin
      mismatch($sformatf("%s: %0d descriptors, count %0d, expected %0d", folder, descriptor_seen,
                         log_count, descriptor_total));
    end
    if (frame_count != 24'(frame_total)) begin
      mismatch($sformatf("%s: frame count %0d, expected %0d", folder, frame_count, frame_total));
    end
    $display("CHECK case %s: %0d frames, %0d state words, %0d retunes, %0d descriptors, errors %0d",
             folder, frame_total, state_checked, retune_seen, descriptor_seen, errors);
  endtask

  // ==========================================================================
  // Reference arithmetic
  // ==========================================================================

  function automatic int level_of(input logic signed [22:0] re, input logic signed [22:0] im);
    longint a;
    longint b;
    longint magnitude;
    a = (re < 0) ? -longint'(re) : longint'(re);
    b = (im < 0) ? -longint'(im) : longint'(im);
    magnitude = (a > b) ? a + ((3 * b) >>> 3) : b + ((3 * a) >>> 3);
    return ((magnitude >>> 6) > 16383) ? 16383 : int'(magnitude >>> 6);
  endfunction

  function automatic int fraction_of(input int left, input int centre, input int right);
    int n;
    int d;
    int a;
    int q0;
    n  = right - left;
    d  = left + centre + right;
    a  = (n < 0) ? -n : n;
    q0 = (d == 0) ? 0 : (((4 * a) / d > 3) ? 3 : (4 * a) / d);
    return (n >= 0) ? 4 + q0 : 4 - q0;
  endfunction

  // Level and fraction checks against the reference while checking_arithmetic
  logic checking_arithmetic = 1'b0;
  int   level_expected [32];
  int   arithmetic_checked;

  always @(posedge clk) begin
    if (checking_arithmetic && u_detector.stage_valid[4]) begin
      if (u_detector.level != 14'(level_expected[u_detector.stage_bin[4]])) begin
        mismatch($sformatf("bin %0d: m %0d, reference %0d", u_detector.stage_bin[4], u_detector.level,
                           level_expected[u_detector.stage_bin[4]]));
      end
      arithmetic_checked++;
    end
    if (checking_arithmetic && u_detector.stage_valid[8]) begin
      int b;
      int expected;
      b = int'(u_detector.stage_bin[8]);
      expected = fraction_of((b == 0) ? 0 : level_expected[b - 1], level_expected[b],
                             (b == 31) ? 0 : level_expected[b + 1]);
      if (int'(u_detector.fraction_late) != expected) begin
        mismatch($sformatf("bin %0d: fraction %0d, reference %0d", b, u_detector.fraction_late, expected));
      end
      arithmetic_checked++;
    end
  end

  // Corner values of the magnitude: signs, powers of two, the negative limit
  task automatic arithmetic_corners();
    logic signed [22:0] corner [15];
    int                 levels [32];

    // A negative value with a long run of zeros above its lowest one tests
    // every span of the absolute value's prefix tree
    corner = '{23'sh400000, 23'sh3FFFFF, -23'sh1, 23'sh1, 23'sh0, -23'sh10000, 23'sh10000,
               -23'sh200, 23'sh1FF, -23'sh3FFFFF, 23'sh155555, -23'sh2AAAAB, -23'sh3FFFF,
               -23'shFFFFF, 23'shFFFFF};
    checking_arithmetic = 1'b1;
    arithmetic_checked  = 0;
    for (int f = 0; f < 6; f++) begin
      for (int b = 0; b < 32; b++) begin
        x_re[f][b] = corner[(b + 5 * f) % 15];
        x_im[f][b] = corner[(3 * b + f) % 15];
      end
    end

    // Levels chosen for exact divider boundaries: 4a = 3d, 4a = 2d, 4a = d,
    // a = d and d = 0, in both directions
    levels = '{0, 1, 3, 0, 0, 0, 1, 1, 2, 2, 6, 0, 5, 0, 3, 9, 3, 0, 7, 1, 0, 4, 4, 12, 16383, 0,
               16383, 16383, 1, 2, 0, 0};
    for (int b = 0; b < 32; b++) begin
      x_re[6][b] = 23'(levels[b] * 64);
      x_im[6][b] = 23'((b % 2) * 5);
      x_re[7][31 - b] = 23'(levels[b] * 64);
      x_im[7][31 - b] = 23'(0);
    end

    send_arithmetic_frames();
    checking_arithmetic = 1'b0;
    $display("CHECK arithmetic corners: %0d levels and fractions against the reference", arithmetic_checked);
  endtask

  // Each frame is sent alone so that the expected levels stay in step
  task automatic send_arithmetic_frames();
    for (int f = 0; f < 8; f++) begin
      for (int b = 0; b < 32; b++) begin
        level_expected[b] = level_of(x_re[f][b], x_im[f][b]);
      end
      send_frame(f);
      repeat (40) @(negedge clk);
    end
  endtask

  // ==========================================================================
  // Directed cases
  // ==========================================================================

  task automatic directed_setup();
    reset_chain();
    cfg_detect_en     = 1'b1;
    cfg_keyer_en      = 1'b1;
    cfg_floor_k       = 8'd24;
    cfg_peak_fraction = 8'd64;
    cfg_width_min     = 5'd2;
    cfg_width_max     = 5'd12;
    cfg_start_delay   = 16'd0;
    cfg_lock_timeout  = 16'd4;
    cfg_lock_blank    = 8'd32;
    cfg_code_start    = 8'd10;
    for (int a = 0; a < 256; a++) begin
      cal_ram.memory[a]  = 32'(12'h800 + a);
      code_ram.memory[a] = 16'd0;
    end
    code_ram.memory[10] = {1'b1, 1'b0, 14'd2};
    code_ram.memory[11] = {1'b0, 1'b0, 14'd0};
    code_ram.memory[12] = {1'b1, 1'b1, 14'd3};
    load_queue.delete();

    // Frames before the first clear find unknown memories and must be ignored
    for (int f = 0; f < 2; f++) begin
      script_frame(f, 10, 7, 3000);
    end
    send_frames(0, 2);
    clear_memories();
  endtask

  // Noise frames, a pulse of the given length at one bin, and one frame
  // of noise that closes it
  task automatic directed_pulse(input int quiet, input int bin, input int strength, input int length);
    for (int f = 0; f <= quiet + length; f++) begin
      script_frame(f, 10, bin, (f >= quiet && f < quiet + length) ? strength : 0);
    end
    send_frames(0, quiet + length + 1);
  endtask

  task automatic directed_cases();
    longint start;
    int     retunes_before;

    directed_setup();
    arithmetic_corners();

    // Latency from the last bin to the synthesizer's sampling edge
    directed_setup();
    lock_delay = 8;
    for (int f = 0; f < 17; f++) begin
      script_frame(f, 10, 12, (f >= 15) ? 3000 : 0);
    end
    start = cycle;
    for (int f = 0; f < 17; f++) begin
      wait_cycle(start + longint'((f * 448) / 10));
      if (f == 15) begin
        last_bin_cycle = cycle + 31;
        load_sample_cycle = 0;
      end
      send_frame(f);
    end
    repeat (60) @(negedge clk);
    if (load_sample_cycle == 0) begin
      mismatch("latency: no load");
    end else begin
      $display("CHECK latency: last bin to synth_clk sampling edge %0d core cycles",
               load_sample_cycle - last_bin_cycle);
      if (load_sample_cycle - last_bin_cycle > 25) begin
        mismatch("latency above 25 cycles");
      end
    end

    // Lock never comes: the reply is dropped, then a second one is answered
    directed_setup();
    lock_stuck_low = 1'b1;
    timeout_pulses = 0;
    pa_rise_cycle  = 0;
    directed_pulse(15, 20, 3000, 3);
    repeat (300) @(negedge clk);
    if (timeout_pulses != 1 || synth_tr || synth_pa_en || pa_rise_cycle != 0 || !keyer_idle) begin
      mismatch($sformatf("time-out: pulses %0d tr %b pa %b", timeout_pulses, synth_tr, synth_pa_en));
    end else begin
      $display("CHECK lock time-out: reply dropped, T/R and PA low, keyer idle");
    end
    lock_stuck_low = 1'b0;
    retunes_before = load_total;
    for (int f = 0; f < 6; f++) begin
      script_frame(f, 10, 6, (f >= 1 && f <= 3) ? 2500 : 0);
    end
    send_frames(0, 6);
    repeat (50) @(negedge clk);
    if (load_total == retunes_before || pa_rise_cycle == 0) begin
      mismatch("second interrogation not answered after the time-out");
    end else begin
      $display("CHECK second interrogation answered after the time-out");
    end
    repeat (400) @(negedge clk);

    // Lock already high at the load must wait for the blanking
    directed_setup();
    cfg_lock_blank   = 8'd200;
    cfg_lock_timeout = 16'd100;
    lock_delay       = 0;
    pa_rise_cycle  = 0;
    directed_pulse(15, 25, 3000, 2);
    repeat (400) @(negedge clk);
    if (pa_rise_cycle == 0 || pa_rise_cycle - last_load_cycle <= 200) begin
      mismatch("lock blank not applied");
    end else begin
      $display("CHECK lock blank: PA %0d cycles after the load", pa_rise_cycle - last_load_cycle);
    end

    // A memory test ends the reply and stops every memory access
    directed_setup();
    lock_delay    = 8;
    pa_rise_cycle = 0;
    code_ram.memory[12] = {1'b1, 1'b1, 14'd40};
    directed_pulse(15, 14, 3000, 2);
    wait (pa_en);
    @(negedge clk);
    bist_hold = 1'b1;
    repeat (4) @(negedge clk);
    if (key || pa_en || tr) begin
      mismatch("memory test did not end the reply");
    end
    for (int f = 0; f < 3; f++) begin
      script_frame(f, 10, 3, 3000);
    end
    send_frames(0, 3);
    bist_hold = 1'b0;
    repeat (3) @(negedge clk);
    clear_memories();
    for (int a = 0; a < 256; a++) begin
      if (state_ram.memory[a] !== 32'd0 || hist_ram.memory[a] !== 32'd0) begin
        mismatch($sformatf("clear left word %0d", a));
        break;
      end
    end
    if (!holdoff) begin
      mismatch("hold-off not set after the clear");
    end
    retunes_before = load_total;
    directed_pulse(15, 17, 3000, 2);
    repeat (60) @(negedge clk);
    if (holdoff || load_total == retunes_before) begin
      mismatch("detection not back after the clear and hold-off");
    end else begin
      $display("CHECK memory test: reply ended, memories cleared, detection back after hold-off");
    end
    repeat (100) @(negedge clk);

    // Clearing keyer_en ends a reply without the sticky bit
    directed_setup();
    lock_delay     = 8;
    timeout_pulses = 0;
    code_ram.memory[12] = {1'b1, 1'b1, 14'd40};
    directed_pulse(15, 9, 3000, 2);
    wait (pa_en);
    @(negedge clk);
    cfg_keyer_en = 1'b0;
    repeat (4) @(negedge clk);
    if (key || pa_en || tr || timeout_pulses != 0 || !keyer_idle) begin
      mismatch("clearing keyer_en did not end the reply");
    end else begin
      $display("CHECK keyer_en cleared: reply ended, no time-out");
    end

    // A clear in mid-traffic holds detection off for the hold-off frames
    directed_setup();
    for (int f = 0; f < 4; f++) begin
      script_frame(f, 10, 5, 0);
    end
    start = cycle;
    fork
      send_frames(0, 4);
      begin
        wait_cycle(start + 70);
        @(negedge clk);
        clear_req = 1'b1;
        @(negedge clk);
        clear_req = 1'b0;
      end
    join
    repeat (300) @(negedge clk);
    frames_sent = 0;
    if (frame_count != 0 || !holdoff) begin
      mismatch($sformatf("clear in traffic: frame count %0d hold-off %b", frame_count, holdoff));
    end
    retunes_before = load_total;
    directed_pulse(14, 22, 3000, 1);
    repeat (60) @(negedge clk);
    if (load_total != retunes_before) begin
      mismatch("retune during the hold-off");
    end
    directed_pulse(0, 22, 3000, 1);
    repeat (60) @(negedge clk);
    if (load_total == retunes_before) begin
      mismatch("no retune after the hold-off");
    end else begin
      $display("CHECK clear in traffic: held off for 15 frames, then detected");
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    string folder;
    #1 rst_n = 1'b0;
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "tests/cases/unit_detector";
    end
    if (!$value$plusargs("frame_tenths=%d", frame_tenths)) begin
      frame_tenths = 448;
    end
    load_total          = 0;
    frames_sent         = 0;
    tune_latency_worst  = 0;
    keyer_latency_worst = 0;
    run_case({folder, "/pulses"});
    run_case({folder, "/limits"});
    run_case({folder, "/virus"});
    directed_cases();
    $display("CHECK worst load latency from the last bin: retune %0d, keyer retune %0d core cycles",
             tune_latency_worst, keyer_latency_worst);
    if (errors == 0) begin
      $display("DETECTOR PASS");
      $finish;
    end else begin
      $fatal(1, "DETECTOR FAIL: %0d errors", errors);
    end
  end

  // Watchdog
  initial begin
    #(PERIOD_NS * 200000);
    $fatal(1, "watchdog");
  end

endmodule
