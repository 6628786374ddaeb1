// ============================================================================
// filter_fft_tb.sv
// Unit testbench for the polyphase filter and FFT
// ============================================================================

module filter_fft_tb #(
  parameter int TAPS = 4
);

  localparam real PERIOD_NS   = 7.1428;
  localparam int  MAX_FRAMES  = 512;
  localparam int  HOLD_FRAMES = 6;

  // ==========================================================================
  // Clock, reset and cycle count
  // ==========================================================================

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Filter and FFT in a chain
  // ==========================================================================

  logic                sample_valid = 1'b0;
  logic [11:0]         sample_i = '0;
  logic [11:0]         sample_q = '0;
  logic                cfg_coef_bank = 1'b0;
  logic                clear_req = 1'b0;
  logic                bist_hold = 1'b0;
  logic                clear_busy;
  logic                frame_start;
  logic                filter_idle;
  logic                dl_wr_en;
  logic [7:0]          dl_wr_addr;
  logic [31:0]         dl_wr_data;
  logic                dl_rd_en;
  logic [TAPS*8-1:0]   dl_rd_addr;
  logic [TAPS*32-1:0]  dl_rd_data;
  logic                coef_en;
  logic [5:0]          coef_addr;
  logic [63:0]         coef_rdata;
  logic                fft_valid;
  logic                fft_first;
  logic [17:0]         fft_re;
  logic [17:0]         fft_im;
  logic                bin_valid;
  logic [4:0]          bin_index;
  logic                bin_last;
  logic [22:0]         bin_re;
  logic [22:0]         bin_im;
  logic                fft_idle;

  pfb_filter #(
    .TAPS (TAPS)
  ) u_filter (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .sample_valid  (sample_valid),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .cfg_coef_bank (cfg_coef_bank),
    .clear_req     (clear_req),
    .bist_hold     (bist_hold),
    .clear_busy    (clear_busy),
    .frame_start   (frame_start),
    .idle          (filter_idle),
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

  fft32 u_fft (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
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
    .idle      (fft_idle)
  );

  // ==========================================================================
  // FFT driven directly
  // ==========================================================================

  logic        direct_valid = 1'b0;
  logic        direct_first = 1'b0;
  logic [17:0] direct_re = '0;
  logic [17:0] direct_im = '0;
  logic        direct_out_valid;
  logic [4:0]  direct_out_bin;
  logic        direct_out_last;
  logic [22:0] direct_out_re;
  logic [22:0] direct_out_im;
  logic        direct_idle;

  fft32 u_fft_direct (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .clear_req (1'b0),
    .in_valid  (direct_valid),
    .in_first  (direct_first),
    .in_re     (direct_re),
    .in_im     (direct_im),
    .out_valid (direct_out_valid),
    .out_bin   (direct_out_bin),
    .out_last  (direct_out_last),
    .out_re    (direct_out_re),
    .out_im    (direct_out_im),
    .idle      (direct_idle)
  );

  // ==========================================================================
  // Memory models, two-cycle read latency
  // ==========================================================================

  logic [31:0]        delay_memory [TAPS][256];
  logic [63:0]        coef_memory [64];
  logic [TAPS*32-1:0] delay_macro_out;
  logic [63:0]        coef_macro_out;
  logic               read_late = 1'b0;
  int                 collisions = 0;

  always @(posedge clk) begin
    if (dl_wr_en) begin
      for (int k = 0; k < TAPS; k++) begin
        delay_memory[k][dl_wr_addr] <= dl_wr_data;
      end
    end
    if (dl_rd_en) begin
      for (int k = 0; k < TAPS; k++) begin
        delay_macro_out[32*k +: 32] <= delay_memory[k][dl_rd_addr[8*k +: 8]];
        if (dl_wr_en && dl_wr_addr == dl_rd_addr[8*k +: 8]) begin
          collisions <= collisions + 1;
          $display("ERROR cycle %0d: tap %0d read and write at address %0d", cycle, k, dl_wr_addr);
        end
      end
    end
    if (coef_en) begin
      coef_macro_out <= coef_memory[coef_addr];
    end
    read_late <= dl_rd_en;
    if (read_late) begin
      dl_rd_data <= delay_macro_out;
      coef_rdata <= coef_macro_out;
    end
  end

  // ==========================================================================
  // Unknown values
  // ==========================================================================

  // No control output may be unknown after reset, nor data while valid
  int unknowns = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if ($isunknown({clear_busy, frame_start, filter_idle, dl_wr_en, dl_wr_addr, dl_rd_en, dl_rd_addr,
                      coef_en, coef_addr, fft_valid, fft_first, bin_valid, bin_index, bin_last, fft_idle,
                      direct_out_valid, direct_out_bin, direct_out_last, direct_idle})
          || (fft_valid && $isunknown({fft_re, fft_im}))
          || (bin_valid && $isunknown({bin_re, bin_im}))
          || (direct_out_valid && $isunknown({direct_out_re, direct_out_im}))
          || (dl_wr_en && $isunknown(dl_wr_data))) begin
        if (unknowns < 5) begin
          $display("ERROR cycle %0d: unknown value on a port", cycle);
        end
        unknowns <= unknowns + 1;
      end
    end
  end

  // ==========================================================================
  // Vector files
  // ==========================================================================

  // Files hold one or two hexadecimal values a line and // comments
  string       case_dir;
  int          sample_count;
  int          frame_count;
  int          direct_frames;
  logic [23:0] sample_word [MAX_FRAMES*16];
  logic [17:0] u_bank_0 [MAX_FRAMES*64];
  logic [17:0] u_bank_1 [MAX_FRAMES*64];
  logic [22:0] x_bank_0 [MAX_FRAMES*64];
  logic [22:0] x_bank_1 [MAX_FRAMES*64];
  logic [17:0] direct_in [MAX_FRAMES*64];
  logic [22:0] direct_expected [MAX_FRAMES*64];

  function automatic int count_lines(input string path);
    int    handle;
    int    lines;
    string text;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    lines = 0;
    while ($fgets(text, handle) != 0) begin
      if (text.len() > 1 && text.substr(0, 1) != "//") begin
        lines++;
      end
    end
    $fclose(handle);
    return lines;
  endfunction

  task automatic load_vectors();
    string tap_dir;
    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "tests/cases/unit_filter_fft";
    end
    tap_dir = $sformatf("%s/taps%0d", case_dir, TAPS);
    sample_count  = count_lines({tap_dir, "/samples.hex"});
    frame_count   = sample_count / 16;
    direct_frames = count_lines({case_dir, "/fft_in.hex"}) / 32;
    if (frame_count > MAX_FRAMES || direct_frames > MAX_FRAMES || frame_count < HOLD_FRAMES + 2) begin
      $fatal(1, "%0d frames and %0d FFT frames do not fit this bench", frame_count, direct_frames);
    end
    if (count_lines({tap_dir, "/x_bank0.hex"}) != frame_count * 32) begin
      $fatal(1, "x_bank0.hex does not hold %0d frames", frame_count);
    end
    $readmemh({tap_dir, "/coef_ram.hex"}, coef_memory);
    $readmemh({tap_dir, "/samples.hex"}, sample_word, 0, sample_count - 1);
    $readmemh({tap_dir, "/u_bank0.hex"}, u_bank_0, 0, frame_count * 64 - 1);
    $readmemh({tap_dir, "/u_bank1.hex"}, u_bank_1, 0, frame_count * 64 - 1);
    $readmemh({tap_dir, "/x_bank0.hex"}, x_bank_0, 0, frame_count * 64 - 1);
    $readmemh({tap_dir, "/x_bank1.hex"}, x_bank_1, 0, frame_count * 64 - 1);
    $readmemh({case_dir, "/fft_in.hex"}, direct_in, 0, direct_frames * 64 - 1);
    $readmemh({case_dir, "/fft_out.hex"}, direct_expected, 0, direct_frames * 64 - 1);
  endtask

  // ==========================================================================
  // Chain monitors
  // ==========================================================================

  int frame_bank [MAX_FRAMES];
  int last_sample_cycle [MAX_FRAMES];
  int branch_first_cycle [MAX_FRAMES];
  int first_bin_cycle [MAX_FRAMES];
  int last_bin_cycle [MAX_FRAMES];
  bit frame_ok [MAX_FRAMES];
  int samples_in = 0;
  int frames_started = 0;
  int branch_frames = 0;
  int branch_slot = 0;
  int frames_out = 0;
  int bin_slot = 0;
  int bin_mismatches = 0;
  int branch_mismatches = 0;
  int order_errors = 0;
  bit checking = 1'b1;

  always @(posedge clk) begin
    if (rst_n && checking && sample_valid) begin
      if (samples_in % 16 == 15) begin
        last_sample_cycle[samples_in / 16] <= cycle;
      end
      samples_in <= samples_in + 1;
    end
  end

  // The bank that a frame uses is the one present with its frame_start
  int bank_switches = 0;

  always @(posedge clk) begin
    if (rst_n && checking && frame_start) begin
      frame_bank[frames_started] <= int'(cfg_coef_bank);
      if (frames_started > 0 && frame_bank[frames_started - 1] != int'(cfg_coef_bank)) begin
        bank_switches <= bank_switches + 1;
      end
      frames_started <= frames_started + 1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && checking && fft_valid) begin
      automatic int          bank = frame_bank[branch_frames];
      automatic int          line = 64 * branch_frames + 2 * branch_slot;
      automatic logic [17:0] want_re = (bank == 0) ? u_bank_0[line] : u_bank_1[line];
      automatic logic [17:0] want_im = (bank == 0) ? u_bank_0[line + 1] : u_bank_1[line + 1];
      if (fft_first != (branch_slot == 0)) begin
        order_errors <= order_errors + 1;
        $display("ERROR filter frame %0d branch %0d: first %0b", branch_frames, branch_slot, fft_first);
      end
      if (fft_re != want_re || fft_im != want_im) begin
        branch_mismatches <= branch_mismatches + 1;
        if (branch_mismatches < 10) begin
          $display("ERROR filter frame %0d branch %0d: got %05x %05x, expected %05x %05x", branch_frames,
                   branch_slot, fft_re, fft_im, want_re, want_im);
        end
      end
      if (branch_slot == 0) begin
        branch_first_cycle[branch_frames] <= cycle;
      end
      if (branch_slot == 31) begin
        branch_slot   <= 0;
        branch_frames <= branch_frames + 1;
      end else begin
        branch_slot <= branch_slot + 1;
      end
    end else if (rst_n && checking && branch_slot != 0) begin
      order_errors <= order_errors + 1;
      $display("ERROR filter frame %0d broken after branch %0d", branch_frames, branch_slot);
      branch_slot <= 0;
    end
  end

  always @(posedge clk) begin
    if (rst_n && checking && bin_valid) begin
      automatic int          bank = frame_bank[frames_out];
      automatic int          line = 64 * frames_out + 2 * bin_slot;
      automatic logic [22:0] want_re = (bank == 0) ? x_bank_0[line] : x_bank_1[line];
      automatic logic [22:0] want_im = (bank == 0) ? x_bank_0[line + 1] : x_bank_1[line + 1];
      if (bin_index != 5'(bin_slot) || bin_last != (bin_slot == 31)) begin
        order_errors <= order_errors + 1;
        $display("ERROR frame %0d slot %0d: bin %0d last %0b", frames_out, bin_slot, bin_index, bin_last);
      end
      if (bin_re != want_re || bin_im != want_im) begin
        bin_mismatches <= bin_mismatches + 1;
        frame_ok[frames_out] = 1'b0;
        if (bin_mismatches < 10) begin
          $display("ERROR frame %0d bin %0d: got %06x %06x, expected %06x %06x", frames_out, bin_slot,
                   bin_re, bin_im, want_re, want_im);
        end
      end
      if (bin_slot == 0) begin
        first_bin_cycle[frames_out] <= cycle;
      end
      if (bin_slot == 31) begin
        last_bin_cycle[frames_out] <= cycle;
        frames_out <= frames_out + 1;
        bin_slot   <= 0;
      end else begin
        bin_slot <= bin_slot + 1;
      end
    end else if (rst_n && checking && bin_slot != 0) begin
      order_errors <= order_errors + 1;
      $display("ERROR frame %0d bins broken after slot %0d", frames_out, bin_slot);
      bin_slot <= 0;
    end
  end

  // ==========================================================================
  // Direct FFT monitor
  // ==========================================================================

  int direct_in_cycle [MAX_FRAMES];
  int direct_last_cycle [MAX_FRAMES];
  int direct_out_frames = 0;
  int direct_slot = 0;
  int direct_mismatches = 0;
  int direct_order_errors = 0;
  bit direct_ok [MAX_FRAMES];

  int direct_in_frames = 0;

  always @(posedge clk) begin
    if (rst_n && direct_valid && direct_first) begin
      direct_in_cycle[direct_in_frames] <= cycle;
      direct_in_frames <= direct_in_frames + 1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && direct_out_valid) begin
      automatic int          line = 64 * direct_out_frames + 2 * direct_slot;
      automatic logic [22:0] want_re = direct_expected[line];
      automatic logic [22:0] want_im = direct_expected[line + 1];
      if (direct_out_bin != 5'(direct_slot) || direct_out_last != (direct_slot == 31)) begin
        direct_order_errors <= direct_order_errors + 1;
      end
      if (direct_out_re != want_re || direct_out_im != want_im) begin
        direct_mismatches <= direct_mismatches + 1;
        direct_ok[direct_out_frames] = 1'b0;
        if (direct_mismatches < 10) begin
          $display("ERROR FFT frame %0d bin %0d: got %06x %06x, expected %06x %06x", direct_out_frames,
                   direct_slot, direct_out_re, direct_out_im, want_re, want_im);
        end
      end
      if (direct_slot == 31) begin
        direct_last_cycle[direct_out_frames] <= cycle;
        direct_out_frames <= direct_out_frames + 1;
        direct_slot <= 0;
      end else begin
        direct_slot <= direct_slot + 1;
      end
    end else if (rst_n && direct_slot != 0) begin
      direct_order_errors <= direct_order_errors + 1;
      direct_slot <= 0;
    end
  end

  // ==========================================================================
  // Sequences
  // ==========================================================================

  // Stimulus changes on the falling edge, half a cycle away from sampling

  task automatic clear_memories();
    clear_req = 1'b1;
    @(negedge clk);
    clear_req = 1'b0;
    @(negedge clk);
    while (clear_busy) begin
      @(negedge clk);
    end
  endtask

  task automatic drive_sample(input int n, input int spacing);
    sample_valid = 1'b1;
    sample_i     = sample_word[n][11:0];
    sample_q     = sample_word[n][23:12];
    @(negedge clk);
    sample_valid = 1'b0;
    repeat (spacing - 1) @(negedge clk);
  endtask

  // Samples come every two or three cycles as at 50 MS/s, with some frames
  // in a burst of one a cycle. A burst is allowed only when the previous
  // frame will have started by its end, because one frame can wait.
  task automatic drive_frames(input int count, input bit toggle_bank);
    int previous_start = -1000;
    int frame_end;
    int start;
    int spacing;
    bit burst;
    for (int f = 0; f < count; f++) begin
      burst = ($urandom_range(0, 5) == 0) && (previous_start <= cycle + 12);
      if (toggle_bank && $urandom_range(0, 3) == 0) begin
        cfg_coef_bank = ~cfg_coef_bank;
      end
      for (int s = 0; s < 16; s++) begin
        spacing = burst ? 1 : $urandom_range(2, 3);
        if (!burst && $urandom_range(0, 40) == 0) begin
          spacing = $urandom_range(4, 70);
        end
        if (s == 15) begin
          frame_end = cycle;
        end
        drive_sample(16 * f + s, spacing);
      end
      start = (frame_end + 1 > previous_start + 32) ? frame_end + 1 : previous_start + 32;
      previous_start = start;
    end
  endtask

  task automatic wait_idle();
    int waited = 0;
    while (!(filter_idle && fft_idle) && waited < 300) begin
      @(negedge clk);
      waited++;
    end
    repeat (4) @(negedge clk);
  endtask

  // Frames back to back, then with gaps shorter and longer than a drain
  task automatic drive_direct();
    int gap;
    for (int f = 0; f < direct_frames; f++) begin
      gap = (f < 4) ? 0 : ((f % 5 == 0) ? 40 : ((f * 7) % 19));
      repeat (gap) @(negedge clk);
      for (int j = 0; j < 32; j++) begin
        direct_valid = 1'b1;
        direct_first = (j == 0);
        direct_re    = direct_in[64 * f + 2 * j];
        direct_im    = direct_in[64 * f + 2 * j + 1];
        @(negedge clk);
      end
      direct_valid = 1'b0;
      direct_first = 1'b0;
    end
    repeat (120) @(negedge clk);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  int passed = 0;
  int failed = 0;
  int first_min = 1 << 30;
  int first_max = 0;
  int last_min = 1 << 30;
  int last_max = 0;
  int branch_latency = 1 << 30;
  int chain_fft_latency = 0;
  int direct_latency = 0;
  int seed = 1;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    load_vectors();
    for (int f = 0; f < MAX_FRAMES; f++) begin
      frame_ok[f]  = 1'b1;
      direct_ok[f] = 1'b1;
    end

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    if (!filter_idle || !fft_idle || !direct_idle) begin
      $error("not idle after reset");
    end

    fork
      drive_direct();
    join_none

    // First pass, cut by a hold in the middle of a frame computation
    clear_memories();
    drive_frames(HOLD_FRAMES, 1'b0);
    wait_idle();
    for (int n = HOLD_FRAMES * 16; n < HOLD_FRAMES * 16 + 16; n++) begin
      drive_sample(n, 2);
    end
    repeat (12) @(negedge clk);
    checking = 1'b0;
    bist_hold = 1'b1;
    repeat (100) @(negedge clk);
    bist_hold = 1'b0;
    repeat (2) @(negedge clk);
    clear_memories();
    if (!filter_idle || !fft_idle) begin
      $error("not idle after the clear that follows a hold");
    end
    if (frames_out != HOLD_FRAMES) begin
      $error("%0d frames out before the hold, %0d expected", frames_out, HOLD_FRAMES);
      failed++;
    end

    // Full pass, with the bank switched between frames
    checking       = 1'b1;
    samples_in     = 0;
    frames_started = 0;
    branch_frames  = 0;
    branch_slot    = 0;
    frames_out     = 0;
    bin_slot       = 0;
    drive_frames(frame_count, 1'b1);
    wait_idle();
    wait (direct_out_frames == direct_frames || cycle > 200000);

    for (int f = 0; f < frames_out; f++) begin
      first_min = (first_bin_cycle[f] - last_sample_cycle[f] < first_min) ? first_bin_cycle[f] - last_sample_cycle[f] : first_min;
      first_max = (first_bin_cycle[f] - last_sample_cycle[f] > first_max) ? first_bin_cycle[f] - last_sample_cycle[f] : first_max;
      last_min  = (last_bin_cycle[f] - last_sample_cycle[f] < last_min) ? last_bin_cycle[f] - last_sample_cycle[f] : last_min;
      last_max  = (last_bin_cycle[f] - last_sample_cycle[f] > last_max) ? last_bin_cycle[f] - last_sample_cycle[f] : last_max;
      branch_latency    = (branch_first_cycle[f] - last_sample_cycle[f] < branch_latency)
                          ? branch_first_cycle[f] - last_sample_cycle[f] : branch_latency;
      chain_fft_latency = (last_bin_cycle[f] - branch_first_cycle[f] > chain_fft_latency)
                          ? last_bin_cycle[f] - branch_first_cycle[f] : chain_fft_latency;
      if (frame_ok[f]) begin
        passed++;
      end else begin
        failed++;
      end
    end
    failed = failed + (frame_count - frames_out);
    for (int f = 0; f < direct_out_frames; f++) begin
      direct_latency = (direct_last_cycle[f] - direct_in_cycle[f] > direct_latency)
                       ? direct_last_cycle[f] - direct_in_cycle[f] : direct_latency;
      if (direct_ok[f]) begin
        passed++;
      end else begin
        failed++;
      end
    end
    failed = failed + (direct_frames - direct_out_frames);

    // Checks over the whole run count once each
    for (int check = 0; check < 4; check++) begin
      automatic int errors = (check == 0) ? order_errors : (check == 1) ? direct_order_errors
                             : (check == 2) ? collisions : unknowns;
      if (errors == 0) begin
        passed++;
      end else begin
        failed++;
      end
    end

    $display("TAPS %0d: %0d chain frames in, %0d out (%0d bank switches); %0d FFT frames in, %0d out",
             TAPS, frame_count, frames_out, bank_switches, direct_frames, direct_out_frames);
    $display("latency, last sample in to first bin out: %0d cycles (%0d when the frame waits)", first_min, first_max);
    $display("latency, last sample in to last bin out:  %0d cycles (%0d when the frame waits)", last_min, last_max);
    $display("latency, last sample in to first branch out: %0d cycles", branch_latency);
    $display("latency, first FFT input to last bin out: %0d cycles in the chain, %0d driven directly",
             chain_fft_latency, direct_latency);
    $display("bin mismatches %0d, branch mismatches %0d, FFT-only mismatches %0d", bin_mismatches,
             branch_mismatches, direct_mismatches);
    $display("order errors %0d, FFT-only order errors %0d, port collisions %0d, unknown cycles %0d",
             order_errors, direct_order_errors, collisions, unknowns);
    $display("filter_fft: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || bin_mismatches != 0 || branch_mismatches != 0 || direct_mismatches != 0
        || order_errors != 0 || direct_order_errors != 0 || collisions != 0 || unknowns != 0) begin
      $fatal(1, "filter_fft unit test failed");
    end
    $finish;
  end

endmodule
