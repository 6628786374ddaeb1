// ============================================================================
// bin_detector.sv
// Bin qualification, pulse tracking and retune choice
// ============================================================================

module bin_detector #(
  parameter int TAPS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        bin_valid,
  input  logic [4:0]  bin_index,
  input  logic        bin_last,
  input  logic [22:0] bin_re,
  input  logic [22:0] bin_im,

  input  logic        cfg_detect_en,
  input  logic        cfg_keyer_en,
  input  logic [7:0]  cfg_floor_k,
  input  logic [7:0]  cfg_peak_fraction,
  input  logic [4:0]  cfg_width_min,
  input  logic [4:0]  cfg_width_max,

  input  logic        clear_req,
  input  logic        bist_hold,

  output logic        hist_wr_en,
  output logic [7:0]  hist_wr_addr,
  output logic [31:0] hist_wr_data,
  output logic        hist_rd_en,
  output logic [7:0]  hist_rd_addr,
  input  logic [31:0] hist_rd_data,

  output logic        state_wr_en,
  output logic [7:0]  state_wr_addr,
  output logic [31:0] state_wr_data,
  output logic        state_rd_en,
  output logic [7:0]  state_rd_addr,
  input  logic [31:0] state_rd_data,

  input  logic        keyer_idle,
  input  logic        tuned_wait,
  input  logic [4:0]  tuned_bin,
  output logic        retune_req,
  output logic [4:0]  retune_bin,
  output logic [2:0]  retune_frac,
  output logic        outcome_valid,
  output logic [1:0]  outcome_kind,
  output logic [4:0]  outcome_bin,
  output logic [2:0]  outcome_frac,
  output logic        tuned_move,
  output logic [4:0]  tuned_move_bin,

  output logic        desc_push,
  output logic        desc_best,
  output logic        desc_tuned,
  output logic [5:0]  desc_pk,
  output logic [4:0]  desc_width,
  output logic [4:0]  desc_bin,
  output logic [2:0]  desc_frac,
  output logic [23:0] desc_onset,
  output logic        desc_release,
  output logic        desc_mark_best,

  output logic        holdoff,
  output logic [23:0] frame_count,
  output logic        frame_boundary
);

  localparam logic [1:0] OUTCOME_NONE     = 2'd0;
  localparam logic [1:0] OUTCOME_ACCEPTED = 2'd1;
  localparam logic [1:0] OUTCOME_OTHER    = 2'd2;
  localparam logic [1:0] OUTCOME_OPEN     = 2'd3;

  // Delay-line fill, then eight frames of history
  localparam logic [4:0] HOLDOFF_FRAMES = 5'(2 * TAPS + 7);

  // ==========================================================================
  // Peak code
  // ==========================================================================

  function automatic logic [5:0] peak_code(input logic [13:0] level);
    logic [15:0] padded;
    logic [3:0]  lead;
    logic [1:0]  mantissa;
    padded   = {level, 2'b00};
    lead     = 4'd0;
    mantissa = 2'd0;
    for (int i = 0; i < 14; i++) begin
      if (level[i]) begin
        lead     = 4'(i);
        mantissa = padded[i+1 -: 2];
      end
    end
    peak_code = (level == 14'd0) ? 6'd0 : {lead, mantissa} + 6'd1;
  endfunction

  // ==========================================================================
  // Clear, hold-off and frame count
  // ==========================================================================

  logic       bist_hold_delayed;
  logic       blocked;
  logic       clearing;
  logic [7:0] clear_address;
  logic       ready;
  logic [4:0] holdoff_left;
  logic       kill;
  logic       frame_ok;
  logic       pass2_start;

  // The memory wrappers follow bist_hold one cycle late, so the chain
  // stays off the memories from its rise to one cycle after its fall.
  assign blocked = bist_hold | bist_hold_delayed;
  assign kill    = blocked | clearing | clear_req;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_hold_delayed <= 1'b0;
      clearing          <= 1'b0;
      clear_address     <= 8'd0;
      ready             <= 1'b0;
      holdoff_left      <= HOLDOFF_FRAMES;
      frame_count       <= 24'd0;
    end else begin
      bist_hold_delayed <= bist_hold;
      if (clear_req) begin
        clearing      <= 1'b1;
        clear_address <= 8'd0;
        ready         <= 1'b0;
        holdoff_left  <= HOLDOFF_FRAMES;
        frame_count   <= 24'd0;
      end else begin
        if (clearing && !blocked) begin
          clear_address <= clear_address + 8'd1;
          if (clear_address == 8'hFF) begin
            clearing <= 1'b0;
            ready    <= 1'b1;
          end
        end
        if (bist_hold) begin
          ready <= 1'b0;
        end
        if (pass2_start && frame_ok) begin
          frame_count <= frame_count + 24'd1;
          if (holdoff_left != 5'd0) begin
            holdoff_left <= holdoff_left - 5'd1;
          end
        end
      end
    end
  end

  // Its own counter, so that a wrap of the frame count never holds off
  assign holdoff = clearing | ~ready | (holdoff_left != 5'd0);

  // Frame boundary, also every 64 cycles without bins
  logic [5:0] idle_cycles;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_cycles    <= 6'd0;
      frame_boundary <= 1'b0;
    end else begin
      frame_boundary <= bin_valid ? (bin_index == 5'd0) : (idle_cycles == 6'd63);
      idle_cycles    <= bin_valid ? 6'd0 : idle_cycles + 6'd1;
    end
  end

  // ==========================================================================
  // Pass 1 entry
  // ==========================================================================

  // Bins enter only as a contiguous frame from bin 0, so a frame cut short
  // by a clear or a test never reaches its second pass.
  logic       accept;
  logic [8:1] stage_valid;
  logic [8:1] stage_first;
  logic [8:1] stage_last;
  logic [4:0] stage_bin [1:8];

  assign accept = bin_valid & ready & ~kill
                & ((bin_index == 5'd0) | (stage_valid[1] & (bin_index == stage_bin[1] + 5'd1)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      frame_ok    <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[7:1], accept};
      if (accept && bin_index == 5'd0) begin
        frame_ok <= 1'b1;
      end else if (kill) begin
        frame_ok <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_bin[1] <= bin_index;
    stage_first  <= {stage_first[7:1], bin_index == 5'd0};
    stage_last   <= {stage_last[7:1], bin_last};
    for (int s = 2; s <= 8; s++) begin
      stage_bin[s] <= stage_bin[s-1];
    end
  end

  // State read one cycle after the bin arrives, from registers
  assign state_rd_en   = stage_valid[1] & ~kill;
  assign state_rd_addr = {3'b000, stage_bin[1]};

  // Per-frame enable, taken after the configuration update at the boundary
  logic frame_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_enable <= 1'b0;
    end else if (stage_valid[2] && stage_first[2]) begin
      frame_enable <= cfg_detect_en & (holdoff_left == 5'd0);
    end
  end

  // ==========================================================================
  // Pass 1 magnitude and floor test
  // ==========================================================================

  logic [13:0] level;
  logic [24:0] floor_sum;
  logic [24:0] floor_carry;
  logic [26:0] floor_margin;
  logic        floor_pass;

  bin_magnitude u_magnitude (
    .clk   (clk),
    .re    (bin_re),
    .im    (bin_im),
    .level (level)
  );

  carry_save_product #(.WIDTH(17)) u_floor_product (
    .clk           (clk),
    .value         (state_rd_data[16:0]),
    .factor        (cfg_floor_k),
    .partial_sum   (floor_sum),
    .partial_carry (floor_carry)
  );

  // Strict test, m * 32 > S * K, so that a silent bin never qualifies
  assign floor_margin = {2'b00, floor_sum} + {2'b00, floor_carry} - {8'd0, level, 5'b00000};
  assign floor_pass   = (cfg_floor_k == 8'd0) | floor_margin[26];

  // Frame maximum and the peak threshold T = ceil(F * mmax / 256), so that
  // the peak test m * 256 >= F * mmax becomes m >= T. T is ready four
  // cycles after the last bin, from a carry-save product and a split sum.
  logic [13:0] frame_peak;
  logic [13:0] frame_peak_final;
  logic [21:0] peak_sum;
  logic [21:0] peak_carry;
  logic [9:0]  threshold_low;
  logic [1:0]  threshold_low_carry;
  logic [13:0] threshold_sum;
  logic [13:0] threshold_carry;
  logic [14:0] peak_level;

  assign threshold_low = {2'b00, peak_sum[7:0]} + {2'b00, peak_carry[7:0]} + 10'd255;

  always_ff @(posedge clk) begin
    if (stage_valid[4] && (stage_first[4] || level > frame_peak)) begin
      frame_peak <= level;
    end
    if (stage_valid[4] && stage_last[4]) begin
      frame_peak_final <= (level > frame_peak) ? level : frame_peak;
    end
    if (stage_valid[6] && stage_last[6]) begin
      threshold_low_carry <= threshold_low[9:8];
      threshold_sum       <= peak_sum[21:8];
      threshold_carry     <= peak_carry[21:8];
    end
    if (stage_valid[7] && stage_last[7]) begin
      peak_level <= {1'b0, threshold_sum} + {1'b0, threshold_carry} + {13'd0, threshold_low_carry};
    end
  end

  carry_save_product #(.WIDTH(14)) u_peak_product (
    .clk           (clk),
    .value         (frame_peak_final),
    .factor        (cfg_peak_fraction),
    .partial_sum   (peak_sum),
    .partial_carry (peak_carry)
  );

  // ==========================================================================
  // Pass 1 interpolation
  // ==========================================================================

  logic [13:0] level_delayed [5:8];
  logic [13:0] left_level;
  logic [13:0] right_level;
  logic [2:0]  fraction;

  always_ff @(posedge clk) begin
    level_delayed[5] <= level;
    for (int s = 6; s <= 8; s++) begin
      level_delayed[s] <= level_delayed[s-1];
    end
  end

  assign left_level  = stage_first[5] ? 14'd0 : level_delayed[6];
  assign right_level = stage_last[5] ? 14'd0 : level;

  bin_fraction u_fraction (
    .clk      (clk),
    .left     (left_level),
    .centre   (level_delayed[5]),
    .right    (right_level),
    .fraction (fraction)
  );

  // ==========================================================================
  // Buffers to pass 2
  // ==========================================================================

  logic        pass2_pop;
  logic        fraction_pop;
  logic [31:0] held_state;
  logic [14:0] held_level;
  logic [2:0]  held_fraction;

  bin_buffer #(.WIDTH(32)) u_state_buffer (
    .clk      (clk),
    .scan_en  (scan_en),
    .push     (stage_valid[3]),
    .pop      (pass2_pop),
    .data_in  (state_rd_data),
    .data_out (held_state)
  );

  bin_buffer #(.WIDTH(15)) u_level_buffer (
    .clk      (clk),
    .scan_en  (scan_en),
    .push     (stage_valid[4]),
    .pop      (pass2_pop),
    .data_in  ({floor_pass, level}),
    .data_out (held_level)
  );

  bin_buffer #(.WIDTH(3)) u_fraction_buffer (
    .clk      (clk),
    .scan_en  (scan_en),
    .push     (stage_valid[7]),
    .pop      (fraction_pop),
    .data_in  (fraction),
    .data_out (held_fraction)
  );

  // ==========================================================================
  // Pass 1 candidate runs
  // ==========================================================================

  logic        open_delayed [4:8];
  logic        floor_delayed [5:8];
  logic [2:0]  fraction_late;

  always_ff @(posedge clk) begin
    open_delayed[4]  <= state_rd_data[17];
    floor_delayed[5] <= floor_pass;
    for (int s = 5; s <= 8; s++) begin
      open_delayed[s] <= open_delayed[s-1];
    end
    for (int s = 6; s <= 8; s++) begin
      floor_delayed[s] <= floor_delayed[s-1];
    end
    fraction_late <= fraction;
  end

  logic        candidate_pass;
  logic        candidate_fresh;
  logic        run_active;
  logic        run_new;
  logic [13:0] run_level;
  logic [4:0]  run_bin;
  logic [2:0]  run_frac;
  logic        best_valid;
  logic [13:0] best_level;
  logic [4:0]  best_bin;
  logic [2:0]  best_frac;
  logic        in_run;
  logic        run_beats_best;

  assign candidate_pass  = floor_delayed[8] & frame_enable;
  assign candidate_fresh = stage_first[8];
  assign in_run          = run_active & ~candidate_fresh;
  assign run_beats_best  = run_new & (~best_valid | (run_level > best_level));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_active <= 1'b0;
      run_new    <= 1'b0;
      best_valid <= 1'b0;
    end else if (stage_valid[8]) begin
      if (candidate_pass) begin
        run_active <= 1'b1;
        run_new    <= (in_run ? run_new : 1'b1) & ~open_delayed[8];
        if (candidate_fresh) begin
          best_valid <= 1'b0;
        end
      end else begin
        run_active <= 1'b0;
        if (in_run && run_beats_best) begin
          best_valid <= 1'b1;
        end else if (candidate_fresh) begin
          best_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[8]) begin
      if (candidate_pass && (!in_run || level_delayed[8] > run_level)) begin
        run_level <= level_delayed[8];
        run_bin   <= stage_bin[8];
        run_frac  <= fraction_late;
      end
      if (!candidate_pass && in_run && run_beats_best) begin
        best_level <= run_level;
        best_bin   <= run_bin;
        best_frac  <= run_frac;
      end
    end
  end

  // ==========================================================================
  // Retune choice after the last bin
  // ==========================================================================

  logic        finalize;
  logic        choice_run;
  logic        choice_valid;
  logic        run_peak_pass;
  logic        best_peak_pass;
  logic        choice_peak_pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finalize <= 1'b0;
    end else begin
      finalize <= stage_valid[8] & stage_last[8];
    end
  end

  assign choice_run       = run_active & run_beats_best;
  assign choice_valid     = choice_run | best_valid;
  assign run_peak_pass    = {1'b0, run_level} >= peak_level;
  assign best_peak_pass   = {1'b0, best_level} >= peak_level;
  assign choice_peak_pass = choice_run ? run_peak_pass : best_peak_pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retune_req <= 1'b0;
    end else begin
      retune_req <= finalize & choice_valid & choice_peak_pass & cfg_keyer_en
                  & keyer_idle & frame_ok & ~kill;
    end
  end

  always_ff @(posedge clk) begin
    if (finalize) begin
      retune_bin  <= choice_run ? run_bin  : best_bin;
      retune_frac <= choice_run ? run_frac : best_frac;
    end
  end

  // ==========================================================================
  // Pass 2 sequence
  // ==========================================================================

  logic        sequence_active;
  logic [4:0]  sequence_bin;
  logic        pass2_ok;
  logic        pass2_enable;
  logic [23:0] pass2_frame;
  logic [4:0]  pass2_width_min;
  logic [4:0]  pass2_width_max;

  assign pass2_start = stage_valid[4] & stage_last[4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_active <= 1'b0;
      sequence_bin    <= 5'd0;
      pass2_ok        <= 1'b0;
      pass2_enable    <= 1'b0;
    end else begin
      if (pass2_start) begin
        sequence_active <= 1'b1;
        sequence_bin    <= 5'd0;
        pass2_ok        <= frame_ok & ~kill;
        pass2_enable    <= frame_enable;
      end else begin
        if (sequence_active) begin
          sequence_bin <= sequence_bin + 5'd1;
          if (sequence_bin == 5'd31) begin
            sequence_active <= 1'b0;
          end
        end
        if (kill) begin
          pass2_ok <= 1'b0;
        end
      end
    end
  end

  logic [18:0] pass2_frame_less;

  always_ff @(posedge clk) begin
    if (pass2_start) begin
      pass2_frame     <= frame_count;
      pass2_width_min <= cfg_width_min;
      pass2_width_max <= cfg_width_max;
    end
    pass2_frame_less <= pass2_frame[23:5] - 19'd1;
  end

  // History read two cycles ahead of the update
  assign hist_rd_en   = sequence_active & pass2_ok & ~kill;
  assign hist_rd_addr = {pass2_frame[2:0], sequence_bin};

  // Tokens through the pass 2 stages
  logic [7:1] token_valid;
  logic [4:0] token_bin [1:7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_valid <= '0;
    end else begin
      token_valid <= {token_valid[6:1], sequence_active};
    end
  end

  always_ff @(posedge clk) begin
    token_bin[1] <= sequence_bin;
    for (int s = 2; s <= 7; s++) begin
      token_bin[s] <= token_bin[s-1];
    end
  end

  // Stage 2 pops the state and level, stage 3 the fraction
  assign pass2_pop    = token_valid[2];
  assign fraction_pop = token_valid[3];

  // ==========================================================================
  // Pass 2 sums and codes
  // ==========================================================================

  logic [16:0] held_sum;
  logic        held_open;
  logic [4:0]  held_width;
  logic [5:0]  held_pk;
  logic [2:0]  held_frac;
  logic [13:0] held_m;
  logic        held_floor;
  logic [13:0] oldest;

  assign held_sum   = held_state[16:0];
  assign held_open  = held_state[17];
  assign held_width = held_state[22:18];
  assign held_pk    = held_state[28:23];
  assign held_frac  = held_state[31:29];
  assign held_m     = held_level[13:0];
  assign held_floor = held_level[14];
  assign oldest     = hist_rd_data[13:0];

  logic        update_floor;
  logic [5:0]  update_level_pk;
  logic [4:0]  update_width_next;
  logic [16:0] update_sum_next;
  logic [16:0] update_sum;
  logic        update_open;
  logic [4:0]  update_width;
  logic [5:0]  update_pk;
  logic [2:0]  update_frac;
  logic [13:0] update_level;

  always_ff @(posedge clk) begin
    update_floor      <= held_floor & pass2_enable;
    update_level_pk   <= peak_code(held_m);
    update_width_next <= !held_open ? 5'd1 : (held_width == 5'd31) ? 5'd31 : held_width + 5'd1;
    update_sum_next   <= held_sum - {3'b000, oldest} + {3'b000, held_m};
    update_sum        <= held_sum;
    update_open       <= held_open;
    update_width      <= held_width;
    update_pk         <= held_pk;
    update_frac       <= held_frac;
    update_level      <= held_m;
  end

  // ==========================================================================
  // Pass 2 pulse update and memory writes
  // ==========================================================================

  logic       qualified;
  logic       pk_takes;
  logic [5:0] pk_next;
  logic [2:0] frac_next;
  logic       closes;
  logic       keeps;
  logic       live;

  assign qualified = update_floor & ({1'b0, update_level} >= peak_level);
  assign pk_takes  = ~update_open | (update_level_pk > update_pk);
  assign pk_next   = pk_takes ? update_level_pk : update_pk;
  assign frac_next = pk_takes ? held_fraction : update_frac;
  assign closes    = (update_open & ~qualified) | (qualified & (update_width_next >= pass2_width_max));
  assign keeps     = qualified & ~closes;
  assign live      = token_valid[3] & pass2_ok & ~kill;

  logic clear_write;
  logic state_write;
  logic hist_write;

  assign clear_write = clearing & ~blocked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_write <= 1'b0;
      hist_write  <= 1'b0;
    end else begin
      state_write <= clear_write | live;
      hist_write  <= clear_write | (live & ~keeps);
    end
  end

  // A write taken just before bist_hold rose is dropped with its frame
  assign state_wr_en = state_write & ~blocked;
  assign hist_wr_en  = hist_write & ~blocked;

  always_ff @(posedge clk) begin
    if (clear_write) begin
      state_wr_addr <= clear_address;
      state_wr_data <= 32'd0;
      hist_wr_addr  <= clear_address;
      hist_wr_data  <= 32'd0;
    end else begin
      state_wr_addr <= {3'b000, token_bin[3]};
      state_wr_data <= keeps ? {frac_next, pk_next, update_width_next, 1'b1, update_sum}
                             : {15'd0, update_sum_next};
      hist_wr_addr  <= {pass2_frame[2:0], token_bin[3]};
      hist_wr_data  <= {18'd0, update_level};
    end
  end

  // Active, closing and still-open bins for the group stage
  logic       active_live;
  logic       close_live;
  logic       open_live;
  logic [4:0] close_width;
  logic [5:0] close_pk;
  logic [2:0] close_frac;
  logic       close_qualified;
  logic [5:0] open_pk;
  logic [2:0] open_frac;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_live <= 1'b0;
      close_live  <= 1'b0;
      open_live   <= 1'b0;
    end else begin
      active_live <= live & (update_open | qualified);
      close_live  <= live & closes;
      open_live   <= live & keeps;
    end
  end

  always_ff @(posedge clk) begin
    close_width     <= qualified ? update_width_next : update_width;
    close_pk        <= qualified ? pk_next : update_pk;
    close_frac      <= qualified ? frac_next : update_frac;
    close_qualified <= qualified;
    open_pk         <= pk_next;
    open_frac       <= frac_next;
  end

  // ==========================================================================
  // Pass 2 groups of active bins
  // ==========================================================================

  // A group closes as one run when none of its bins stays open. Otherwise
  // its closing bins are absorbed, and a tuned bin among them moves to the
  // group's strongest open bin.
  logic       tuned_waiting;
  logic [4:0] tuned_target;
  logic       group_fresh;
  logic       in_group;
  logic       group_active;
  logic [4:0] group_first;
  logic       group_open;
  logic       group_tuned;
  logic       closed_valid;
  logic [5:0] closed_pk;
  logic [4:0] closed_bin;
  logic [4:0] closed_width;
  logic [2:0] closed_frac;
  logic       closed_qualified;
  logic       kept_valid;
  logic [5:0] kept_pk;
  logic [4:0] kept_bin;
  logic       flush;
  logic       group_end;
  logic       closed_takes;
  logic       kept_takes;
  logic       tuned_here;

  // A retune of this frame is already awaited by its own groups
  assign tuned_waiting = tuned_wait | retune_req;
  assign tuned_target  = retune_req ? retune_bin : tuned_bin;

  assign group_fresh  = token_bin[4] == 5'd0;
  assign in_group     = group_active & ~group_fresh;
  assign tuned_here   = tuned_waiting & (token_bin[4] == tuned_target);
  assign closed_takes = close_live & (~in_group | ~closed_valid | (close_pk > closed_pk));
  assign kept_takes   = open_live & (~in_group | ~kept_valid | (open_pk > kept_pk));
  assign group_end    = (token_valid[4] & ~active_live & in_group) | (flush & group_active);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush        <= 1'b0;
      group_active <= 1'b0;
      group_open   <= 1'b0;
      group_tuned  <= 1'b0;
      closed_valid <= 1'b0;
      kept_valid   <= 1'b0;
    end else begin
      flush <= token_valid[4] & (token_bin[4] == 5'd31);
      if (token_valid[4]) begin
        group_active <= active_live;
        if (active_live) begin
          group_open   <= (in_group & group_open) | open_live;
          group_tuned  <= (in_group & group_tuned) | (close_live & tuned_here);
          closed_valid <= (in_group & closed_valid) | close_live;
          kept_valid   <= (in_group & kept_valid) | open_live;
        end
      end else if (flush) begin
        group_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (token_valid[4] && active_live && !in_group) begin
      group_first <= token_bin[4];
    end
    if (token_valid[4] && closed_takes) begin
      closed_pk        <= close_pk;
      closed_bin       <= token_bin[4];
      closed_width     <= close_width;
      closed_frac      <= close_frac;
      closed_qualified <= close_qualified;
    end
    if (token_valid[4] && kept_takes) begin
      kept_pk  <= open_pk;
      kept_bin <= token_bin[4];
    end
  end

  // Closed groups and moves
  logic       run_valid;
  logic [4:0] run_first;
  logic [4:0] run_last;
  logic [5:0] run_pk;
  logic [4:0] run_peak;
  logic [4:0] run_width;
  logic [2:0] run_peak_frac;
  logic       run_qualified;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_valid  <= 1'b0;
      tuned_move <= 1'b0;
    end else begin
      run_valid  <= group_end & ~group_open & pass2_ok & ~kill;
      tuned_move <= group_end & group_open & group_tuned & pass2_ok & ~kill;
    end
  end

  always_ff @(posedge clk) begin
    if (group_end) begin
      run_first      <= group_first;
      run_last       <= flush ? 5'd31 : token_bin[4] - 5'd1;
      run_pk         <= closed_pk;
      run_peak       <= closed_bin;
      run_width      <= closed_width;
      run_peak_frac  <= closed_frac;
      run_qualified  <= closed_qualified;
      tuned_move_bin <= kept_bin;
    end
  end

  // Strongest bin still open after the update
  logic       open_best_valid;
  logic [5:0] open_best_pk;
  logic [4:0] open_best_bin;
  logic [2:0] open_best_frac;
  logic       open_takes;

  assign open_takes = open_live & (group_fresh | ~open_best_valid | (open_pk > open_best_pk));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_best_valid <= 1'b0;
    end else if (token_valid[4]) begin
      if (open_takes) begin
        open_best_valid <= 1'b1;
      end else if (group_fresh) begin
        open_best_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (token_valid[4] && open_takes) begin
      open_best_pk   <= open_pk;
      open_best_bin  <= token_bin[4];
      open_best_frac <= open_frac;
    end
  end

  // ==========================================================================
  // Acceptance and descriptors
  // ==========================================================================

  logic       run_accepted;
  logic       run_tuned;
  logic       run_best;
  logic       accepted_valid;
  logic [5:0] accepted_pk;
  logic [4:0] accepted_bin;
  logic [2:0] accepted_frac;
  logic       tuned_closed;
  logic       tuned_accepted;
  logic [4:0] tuned_peak;
  logic [2:0] tuned_frac;

  assign run_accepted = (run_width >= pass2_width_min) & (run_width <= pass2_width_max);
  assign run_tuned    = tuned_waiting & (run_first <= tuned_target) & (tuned_target <= run_last);
  assign run_best     = run_accepted & (~accepted_valid | (run_pk > accepted_pk));

  // Onset by carry select on the frame number, whose upper part less one is
  // prepared once a frame
  logic [5:0] onset_low;
  logic       onset_borrow;

  assign onset_low    = {1'b0, pass2_frame[4:0]} - {1'b0, run_width} + {5'd0, run_qualified};
  assign onset_borrow = onset_low[5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted_valid <= 1'b0;
      tuned_closed   <= 1'b0;
      tuned_accepted <= 1'b0;
      desc_push      <= 1'b0;
    end else begin
      desc_push <= run_valid & run_accepted;
      if (pass2_start) begin
        accepted_valid <= 1'b0;
        tuned_closed   <= 1'b0;
        tuned_accepted <= 1'b0;
      end else if (run_valid) begin
        if (run_best) begin
          accepted_valid <= 1'b1;
        end
        if (run_tuned) begin
          tuned_closed   <= 1'b1;
          tuned_accepted <= run_accepted;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run_valid) begin
      if (run_best) begin
        accepted_pk   <= run_pk;
        accepted_bin  <= run_peak;
        accepted_frac <= run_peak_frac;
      end
      if (run_tuned) begin
        tuned_peak <= run_peak;
        tuned_frac <= run_peak_frac;
      end
    end
    desc_best  <= run_best;
    desc_tuned <= run_tuned & run_accepted;
    desc_pk    <= run_pk;
    desc_width <= run_width;
    desc_bin   <= run_peak;
    desc_frac  <= run_peak_frac;
    desc_onset <= {onset_borrow ? pass2_frame_less : pass2_frame[23:5], onset_low[4:0]};
  end

  // ==========================================================================
  // Outcome for the keyer at the end of pass 2
  // ==========================================================================

  logic frame_end;
  logic act;

  assign frame_end = token_valid[7] & (token_bin[7] == 5'd31);
  assign act       = frame_end & pass2_ok & tuned_wait & tuned_closed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outcome_valid  <= 1'b0;
      desc_release   <= 1'b0;
      desc_mark_best <= 1'b0;
    end else begin
      outcome_valid  <= act;
      desc_release   <= frame_end;
      desc_mark_best <= act & ~tuned_accepted & accepted_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_end) begin
      if (tuned_accepted) begin
        outcome_kind <= OUTCOME_ACCEPTED;
        outcome_bin  <= tuned_peak;
        outcome_frac <= tuned_frac;
      end else if (accepted_valid) begin
        outcome_kind <= OUTCOME_OTHER;
        outcome_bin  <= accepted_bin;
        outcome_frac <= accepted_frac;
      end else if (open_best_valid) begin
        outcome_kind <= OUTCOME_OPEN;
        outcome_bin  <= open_best_bin;
        outcome_frac <= open_best_frac;
      end else begin
        outcome_kind <= OUTCOME_NONE;
        outcome_bin  <= 5'd0;
        outcome_frac <= 3'd0;
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Bins whose second-pass write is still due. Only the check reads this,
  // so synthesis removes it.
  logic [31:0] write_due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_due <= '0;
    end else begin
      for (int b = 0; b < 32; b++) begin
        if (kill) begin
          write_due[b] <= 1'b0;
        end else if (hist_rd_en && sequence_bin == 5'(b)) begin
          write_due[b] <= 1'b1;
        end else if (state_wr_en && state_wr_addr == 8'(b)) begin
          write_due[b] <= 1'b0;
        end
      end
    end
  end

  state_written_before_read : assert property (
    @(posedge clk) disable iff (!rst_n)
    !state_rd_en || !write_due[state_rd_addr[4:0]]
  );

  state_ports_apart : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(state_wr_en && state_rd_en && (state_wr_addr == state_rd_addr))
  );

  hist_ports_apart : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(hist_wr_en && hist_rd_en && (hist_wr_addr == hist_rd_addr))
  );

  pass2_apart : assert property (
    @(posedge clk) disable iff (!rst_n)
    !pass2_start || (!sequence_active && token_valid == '0)
  );

endmodule
