// ============================================================================
// cfg_bridge.sv
// Ring and core handshakes, configuration shadow, status
// ============================================================================

module cfg_bridge (
  // Ring side
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [76:0] cfg_word,
  input  logic        cfg_changed,
  input  logic        mem_launch,
  input  logic        mem_write,
  input  logic [1:0]  mem_select,
  input  logic [7:0]  mem_address,
  input  logic [63:0] mem_wdata,
  output logic        mem_busy,
  output logic        mem_done,
  output logic [63:0] mem_rdata,
  input  logic        bist_launch,
  output logic        bist_ready,
  output logic        ring_core_reset,
  output logic        ring_holdoff,
  output logic        ring_bist_busy,
  output logic        ring_bist_done,
  output logic [24:0] ring_bist_result,
  output logic [31:0] ring_log_status,
  output logic [23:0] ring_frame_count,
  output logic        ring_lock_timeout_event,
  output logic        ring_overflow_event,

  // Core side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        frame_boundary,
  output logic        cfg_detect_en,
  output logic        cfg_coef_bank,
  output logic        cfg_keyer_en,
  output logic [7:0]  cfg_floor_k,
  output logic [7:0]  cfg_peak_fraction,
  output logic [4:0]  cfg_width_min,
  output logic [4:0]  cfg_width_max,
  output logic [15:0] cfg_start_delay,
  output logic [15:0] cfg_lock_timeout,
  output logic [7:0]  cfg_lock_blank,
  output logic [7:0]  cfg_code_start,
  output logic [3:0]  win_req,
  output logic        win_we,
  output logic [7:0]  win_addr,
  output logic [63:0] win_wdata,
  input  logic [3:0]  win_done,
  input  logic [63:0] coef_win_rdata,
  input  logic [31:0] cal_win_rdata,
  input  logic [15:0] code_win_rdata,
  input  logic [63:0] log_win_rdata,
  output logic        bist_start,
  input  logic        holdoff,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [24:0] bist_result,
  input  logic [7:0]  log_wr_ptr,
  input  logic [23:0] log_count,
  input  logic [23:0] frame_count,
  input  logic        lock_timeout_pulse,
  input  logic        overflow_pulse
);

  // ==========================================================================
  // Core reset seen from the ring
  // ==========================================================================

  logic core_alive;
  logic core_alive_synced;
  logic core_reset_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_alive <= 1'b0;
    end else begin
      core_alive <= 1'b1;
    end
  end

  sync_2ff u_core_alive_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (core_alive),
    .data_out (core_alive_synced)
  );

  assign ring_core_reset = ~core_alive_synced;

  // ==========================================================================
  // Configuration transfer, ring side
  // ==========================================================================

  // dirty starts set, so that a ring reset sends the defaults, and is set
  // again by every configuration write and by the end of a core reset.
  logic        cfg_dirty;
  logic        cfg_start;
  logic        cfg_ready;
  logic        cfg_req;
  logic        cfg_ack;
  logic        core_released;
  logic        cfg_hold_clk;
  logic [76:0] cfg_held;

  assign core_released = core_reset_seen & ~ring_core_reset;
  assign cfg_start     = cfg_dirty & cfg_ready & ~ring_core_reset;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      cfg_dirty       <= 1'b1;
      core_reset_seen <= 1'b1;
    end else begin
      cfg_dirty       <= cfg_changed | core_released | (cfg_dirty & ~cfg_start);
      core_reset_seen <= ring_core_reset;
    end
  end

  handshake_source u_cfg_source (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .start (cfg_start),
    .ack   (cfg_ack),
    .req   (cfg_req),
    .ready (cfg_ready),
    .done  ()
  );

  clock_gate u_cfg_hold_gate (
    .clk         (ring_clk),
    .enable      (cfg_start),
    .test_enable (scan_en),
    .gated_clk   (cfg_hold_clk)
  );

  // Held copy, never reset
  always_ff @(posedge cfg_hold_clk) begin
    cfg_held <= cfg_word;
  end

  // ==========================================================================
  // Configuration transfer, core side
  // ==========================================================================

  logic cfg_pending;
  logic cfg_apply;
  logic shadow_clk;

  assign cfg_apply = cfg_pending & frame_boundary;

  handshake_sink u_cfg_sink (
    .clk      (clk),
    .rst_n    (rst_n),
    .req      (cfg_req),
    .complete (cfg_apply),
    .ack      (cfg_ack),
    .pending  (cfg_pending),
    .present  ()
  );

  clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (cfg_apply | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_detect_en     <= 1'b0;
      cfg_coef_bank     <= 1'b0;
      cfg_keyer_en      <= 1'b0;
      cfg_floor_k       <= 8'd0;
      cfg_peak_fraction <= 8'd0;
      cfg_width_min     <= 5'd1;
      cfg_width_max     <= 5'd31;
      cfg_start_delay   <= 16'd0;
      cfg_lock_timeout  <= 16'h0100;
      cfg_lock_blank    <= 8'h20;
      cfg_code_start    <= 8'd0;
    end else begin
      {cfg_code_start, cfg_lock_blank, cfg_lock_timeout, cfg_start_delay,
       cfg_width_max, cfg_width_min, cfg_peak_fraction, cfg_floor_k,
       cfg_keyer_en, cfg_coef_bank, cfg_detect_en} <= cfg_held;
    end
  end

  // ==========================================================================
  // Memory window, ring side
  // ==========================================================================

  logic        mem_req;
  logic        mem_ack;
  logic        mem_ready;
  logic        mem_hold_clk;
  logic        held_write;
  logic [1:0]  held_select;
  logic [7:0]  held_address;
  logic [63:0] held_wdata;
  logic [63:0] readback;
  logic        rdata_clk;

  handshake_source u_mem_source (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .start (mem_launch),
    .ack   (mem_ack),
    .req   (mem_req),
    .ready (mem_ready),
    .done  (mem_done)
  );

  assign mem_busy = ~mem_ready;

  clock_gate u_mem_hold_gate (
    .clk         (ring_clk),
    .enable      (mem_launch & mem_ready),
    .test_enable (scan_en),
    .gated_clk   (mem_hold_clk)
  );

  // Held request, never reset
  always_ff @(posedge mem_hold_clk) begin
    held_write   <= mem_write;
    held_select  <= mem_select;
    held_address <= mem_address;
    held_wdata   <= mem_wdata;
  end

  clock_gate u_rdata_gate (
    .clk         (ring_clk),
    .enable      (mem_done & ~held_write),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  // Readback keeps its value through either reset, so a read that has
  // completed is never lost
  always_ff @(posedge rdata_clk) begin
    mem_rdata <= readback;
  end

  // ==========================================================================
  // Memory window, core side
  // ==========================================================================

  // The request is copied into core registers when it arrives, and served
  // from there. A request that falls before it is served (ring reset) is
  // dropped, and an access already made is not reported.
  logic       mem_pending;
  logic       mem_present;
  logic       mem_complete;
  logic       win_active;
  logic [1:0] win_select;
  logic       win_clk;
  logic       selected_done;
  logic       readback_clk;
  logic [63:0] selected_rdata;

  handshake_sink u_mem_sink (
    .clk      (clk),
    .rst_n    (rst_n),
    .req      (mem_req),
    .complete (mem_complete),
    .ack      (mem_ack),
    .pending  (mem_pending),
    .present  (mem_present)
  );

  assign selected_done = win_done[win_select];
  assign mem_complete  = win_active & selected_done & mem_present;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_active <= 1'b0;
      win_req    <= '0;
    end else if (!win_active) begin
      win_active <= mem_pending;
      win_req    <= '0;
    end else if (selected_done || !mem_present) begin
      win_active <= 1'b0;
      win_req    <= '0;
    end else begin
      win_req    <= 4'b0001 << win_select;
    end
  end

  clock_gate u_win_gate (
    .clk         (clk),
    .enable      (mem_pending & ~win_active),
    .test_enable (scan_en),
    .gated_clk   (win_clk)
  );

  always_ff @(posedge win_clk) begin
    win_select <= held_select;
    win_we     <= held_write;
    win_addr   <= held_address;
    win_wdata  <= held_wdata;
  end

  always_comb begin
    case (win_select)
      2'd0:    selected_rdata = coef_win_rdata;
      2'd1:    selected_rdata = {32'd0, cal_win_rdata};
      2'd2:    selected_rdata = {48'd0, code_win_rdata};
      default: selected_rdata = log_win_rdata;
    endcase
  end

  clock_gate u_readback_gate (
    .clk         (clk),
    .enable      (mem_complete & ~win_we),
    .test_enable (scan_en),
    .gated_clk   (readback_clk)
  );

  // Readback held for the ring, never reset
  always_ff @(posedge readback_clk) begin
    readback <= selected_rdata;
  end

  // ==========================================================================
  // BIST launch
  // ==========================================================================

  logic bist_req;
  logic bist_ack;
  logic bist_pending;

  handshake_source u_bist_source (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .start (bist_launch),
    .ack   (bist_ack),
    .req   (bist_req),
    .ready (bist_ready),
    .done  ()
  );

  handshake_sink u_bist_sink (
    .clk      (clk),
    .rst_n    (rst_n),
    .req      (bist_req),
    .complete (bist_pending),
    .ack      (bist_ack),
    .pending  (bist_pending),
    .present  ()
  );

  assign bist_start = bist_pending;

  // ==========================================================================
  // Status, core side
  // ==========================================================================

  // Events between two transfers are gathered and sent with the next one
  logic        status_req;
  logic        status_ack;
  logic        status_ready;
  logic        status_clk;
  logic        lock_timeout_gathered;
  logic        overflow_gathered;
  logic [85:0] status_held;

  handshake_source u_status_source (
    .clk   (clk),
    .rst_n (rst_n),
    .start (status_ready),
    .ack   (status_ack),
    .req   (status_req),
    .ready (status_ready),
    .done  ()
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_timeout_gathered <= 1'b0;
      overflow_gathered     <= 1'b0;
    end else if (status_ready) begin
      lock_timeout_gathered <= 1'b0;
      overflow_gathered     <= 1'b0;
    end else begin
      lock_timeout_gathered <= lock_timeout_gathered | lock_timeout_pulse;
      overflow_gathered     <= overflow_gathered | overflow_pulse;
    end
  end

  clock_gate u_status_gate (
    .clk         (clk),
    .enable      (status_ready),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  // Held status, never reset
  always_ff @(posedge status_clk) begin
    status_held <= {lock_timeout_gathered | lock_timeout_pulse,
                    overflow_gathered | overflow_pulse,
                    holdoff, bist_busy, bist_done, bist_result,
                    log_count, log_wr_ptr, frame_count};
  end

  // ==========================================================================
  // Status, ring side
  // ==========================================================================

  logic       status_pending;
  logic       status_ring_clk;
  logic       status_update;
  logic [1:0] status_events;

  handshake_sink u_status_sink (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .req      (status_req),
    .complete (status_pending),
    .ack      (status_ack),
    .pending  (status_pending),
    .present  ()
  );

  clock_gate u_status_ring_gate (
    .clk         (ring_clk),
    .enable      (status_pending | ~ring_rst_n),
    .test_enable (scan_en),
    .gated_clk   (status_ring_clk)
  );

  always_ff @(posedge status_ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_events    <= '0;
      ring_holdoff     <= 1'b0;
      ring_bist_busy   <= 1'b0;
      ring_bist_done   <= 1'b0;
      ring_bist_result <= '0;
      ring_log_status  <= '0;
      ring_frame_count <= '0;
    end else begin
      status_events    <= status_held[85:84];
      ring_holdoff     <= status_held[83];
      ring_bist_busy   <= status_held[82];
      ring_bist_done   <= status_held[81];
      ring_bist_result <= status_held[80:56];
      ring_log_status  <= status_held[55:24];
      ring_frame_count <= status_held[23:0];
    end
  end

  // Events leave one cycle after the capture, from ring registers
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_update <= 1'b0;
    end else begin
      status_update <= status_pending;
    end
  end

  assign ring_lock_timeout_event = status_update & status_events[1];
  assign ring_overflow_event     = status_update & status_events[0];

endmodule
