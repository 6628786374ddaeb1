// ============================================================================
// adc_capture.sv
// ADC bus capture, I/Q pairing and sample FIFO
// ============================================================================

module adc_capture (
  input  logic        adc_clk,
  input  logic        adc_rst_n,
  input  logic        adc_iq,
  input  logic [11:0] adc_data,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        sample_valid,
  output logic [11:0] sample_i,
  output logic [11:0] sample_q,
  output logic        overflow_pulse
);

  // ==========================================================================
  // Input registers (adc_clk)
  // ==========================================================================

  logic        word_iq;
  logic [11:0] word_data;

  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      word_iq <= 1'b0;
    end else begin
      word_iq <= adc_iq;
    end
  end

  always_ff @(posedge adc_clk) begin
    word_data <= adc_data;
  end

  // ==========================================================================
  // Pairing
  // ==========================================================================

  // An I word waits in held_i for its Q word. A second I word replaces it,
  // and a Q word with no I word before it is ignored.
  logic        have_i;
  logic [11:0] held_i;
  logic        pair;

  assign pair = ~word_iq & have_i;

  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      have_i <= 1'b0;
    end else begin
      have_i <= word_iq;
    end
  end

  always_ff @(posedge adc_clk) begin
    if (word_iq) begin
      held_i <= word_data;
    end
  end

  // ==========================================================================
  // FIFO write side
  // ==========================================================================

  logic [3:0] write_binary;
  logic [3:0] write_gray;
  logic [3:0] read_gray;
  logic [3:0] read_gray_synced;
  logic       full;
  logic       push;

  assign full = (write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]});
  assign push = pair & ~full;

  for (genvar b = 0; b < 4; b++) begin : g_read_sync
    sync_2ff u_sync (
      .clk      (adc_clk),
      .rst_n    (adc_rst_n),
      .data_in  (read_gray[b]),
      .data_out (read_gray_synced[b])
    );
  end

  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (push) begin
      write_binary <= write_binary + 4'd1;
      write_gray   <= (write_binary + 4'd1) ^ ((write_binary + 4'd1) >> 1);
    end
  end

  // ==========================================================================
  // FIFO storage
  // ==========================================================================

  logic [7:0][23:0] entry;

  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic        entry_clk;
    logic [23:0] word;

    clock_gate u_gate (
      .clk         (adc_clk),
      .enable      (push && (write_binary[2:0] == 3'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {word_data, held_i};
    end

    assign entry[e] = word;
  end

  // ==========================================================================
  // FIFO read side (clk)
  // ==========================================================================

  logic [3:0] read_binary;
  logic [3:0] write_gray_synced;
  logic       empty;
  logic [3:0] read_next;

  for (genvar b = 0; b < 4; b++) begin : g_write_sync
    sync_2ff u_sync (
      .clk      (clk),
      .rst_n    (rst_n),
      .data_in  (write_gray[b]),
      .data_out (write_gray_synced[b])
    );
  end

  assign empty     = (read_gray == write_gray_synced);
  assign read_next = read_binary + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_binary  <= '0;
      read_gray    <= '0;
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= ~empty;
      if (!empty) begin
        read_binary <= read_next;
        read_gray   <= read_next ^ (read_next >> 1);
      end
    end
  end

  // The entry is stable here, because its pointer passed the synchronizers
  // two cycles after it was written.
  logic sample_clk;

  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (~empty),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    {sample_q, sample_i} <= entry[read_binary[2:0]];
  end

  // ==========================================================================
  // Overflow event
  // ==========================================================================

  // Drops that meet a busy handshake are gathered into one more event, so
  // the core sees at least one pulse for every run of drops.
  logic overflow_waiting;
  logic overflow_start;
  logic overflow_ready;
  logic overflow_req;
  logic overflow_ack;
  logic overflow_pending;

  assign overflow_start = overflow_waiting | (pair & full);

  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      overflow_waiting <= 1'b0;
    end else begin
      overflow_waiting <= overflow_start & ~overflow_ready;
    end
  end

  handshake_source u_overflow_source (
    .clk   (adc_clk),
    .rst_n (adc_rst_n),
    .start (overflow_start),
    .ack   (overflow_ack),
    .req   (overflow_req),
    .ready (overflow_ready),
    .done  ()
  );

  handshake_sink u_overflow_sink (
    .clk      (clk),
    .rst_n    (rst_n),
    .req      (overflow_req),
    .complete (overflow_pending),
    .ack      (overflow_ack),
    .pending  (overflow_pending),
    .present  ()
  );

  assign overflow_pulse = overflow_pending;

endmodule
