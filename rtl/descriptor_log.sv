// ============================================================================
// descriptor_log.sv
// Descriptor queue, lookup and circular log writes
// ============================================================================

module descriptor_log (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bist_hold,

  input  logic        desc_push,
  input  logic        desc_best,
  input  logic        desc_tuned,
  input  logic [5:0]  desc_pk,
  input  logic [4:0]  desc_width,
  input  logic [4:0]  desc_bin,
  input  logic [2:0]  desc_frac,
  input  logic [23:0] desc_onset,
  input  logic        desc_release,
  input  logic        desc_mark_best,

  output logic        desc_lookup_req,
  output logic [7:0]  desc_lookup_address,
  input  logic        desc_lookup_grant,
  input  logic        desc_word_valid,
  input  logic [11:0] lookup_word,

  output logic        log_en,
  output logic        log_we,
  output logic [7:0]  log_addr,
  output logic [63:0] log_wdata,

  output logic [7:0]  log_wr_ptr,
  output logic [23:0] log_count
);

  localparam int DEPTH = 16;

  // ==========================================================================
  // Queue pointers
  // ==========================================================================

  // Entries of a frame are held until the frame's last run is known,
  // because a rejected tuned run moves bit 31 to another descriptor of the
  // same frame.
  logic [4:0] write_pointer;
  logic [4:0] read_pointer;
  logic [4:0] release_pointer;
  logic [3:0] best_index;
  logic       full;
  logic       store;
  logic       bist_hold_delayed;
  logic       blocked;

  assign blocked = bist_hold | bist_hold_delayed;
  assign full    = (write_pointer[4] != read_pointer[4]) & (write_pointer[3:0] == read_pointer[3:0]);
  assign store   = desc_push & ~full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_hold_delayed <= 1'b0;
      write_pointer     <= 5'd0;
      read_pointer      <= 5'd0;
      release_pointer   <= 5'd0;
      best_index        <= 4'd0;
    end else begin
      bist_hold_delayed <= bist_hold;
      if (store) begin
        write_pointer <= write_pointer + 5'd1;
        if (desc_best) begin
          best_index <= write_pointer[3:0];
        end
      end
      if (desc_release) begin
        release_pointer <= write_pointer;
      end
      if (desc_lookup_grant) begin
        read_pointer <= read_pointer + 5'd1;
      end
    end
  end

  // ==========================================================================
  // Queue entries
  // ==========================================================================

  // Fields: onset, pk, width, bin, frac
  logic [42:0]      entry [DEPTH];
  logic [DEPTH-1:0] entry_tuned;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [42:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (store & (write_pointer[3:0] == 4'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {desc_onset, desc_pk, desc_width, desc_bin, desc_frac};
    end

    assign entry[i] = stored;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_tuned <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (store && write_pointer[3:0] == 4'(i)) begin
          entry_tuned[i] <= desc_tuned;
        end else if (desc_release && desc_mark_best && best_index == 4'(i)) begin
          entry_tuned[i] <= 1'b1;
        end
      end
    end
  end

  logic [42:0] head;

  assign head                = entry[read_pointer[3:0]];
  assign desc_lookup_req     = (read_pointer != release_pointer) & ~blocked;
  assign desc_lookup_address = head[7:0];

  // ==========================================================================
  // Lookup pipeline
  // ==========================================================================

  logic        issued_valid;
  logic [43:0] issued;
  logic        returning_valid;
  logic [43:0] returning;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_valid    <= 1'b0;
      returning_valid <= 1'b0;
    end else begin
      issued_valid    <= desc_lookup_grant;
      returning_valid <= issued_valid;
    end
  end

  always_ff @(posedge clk) begin
    issued    <= {entry_tuned[read_pointer[3:0]], head};
    returning <= issued;
  end

  // ==========================================================================
  // Log write
  // ==========================================================================

  logic        write_valid;
  logic [55:0] write_fields;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= returning_valid;
    end
  end

  // Fields: onset, tuned, pk, width, bin, frac, word
  always_ff @(posedge clk) begin
    write_fields <= {returning[42:19], returning[43], returning[18:0], lookup_word};
  end

  // A descriptor that meets a memory test is dropped and not counted, since
  // the test clears the log anyway.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_count <= 24'd0;
    end else if (log_en) begin
      log_count <= log_count + 24'd1;
    end
  end

  assign log_en     = write_valid & ~blocked;
  assign log_we     = log_en;
  assign log_addr   = log_count[7:0];
  assign log_wdata  = {log_count[7:0], write_fields};
  assign log_wr_ptr = log_count[7:0];

  // ==========================================================================
  // Checks
  // ==========================================================================

  queue_never_full : assert property (
    @(posedge clk) disable iff (!rst_n)
    !desc_push || !full
  );

  word_returns_on_time : assert property (
    @(posedge clk) disable iff (!rst_n)
    !returning_valid || desc_word_valid
  );

endmodule
