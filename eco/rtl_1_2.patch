# ============================================================================
# rtl_1_2.patch
# Release 1.2 sampled core reset, memory enables low at its entry edge,
# and transmit time-out
# ============================================================================

--- a/rtl/bin_detector.sv
+++ b/rtl/bin_detector.sv
@@ -1014,22 +1014,22 @@
   end
 
   state_written_before_read : assert property (
-    @(posedge clk) disable iff (!rst_n)
+    @(posedge clk) disable iff (rst_n !== 1'b1)
     !state_rd_en || !write_due[state_rd_addr[4:0]]
   );
 
   state_ports_apart : assert property (
-    @(posedge clk) disable iff (!rst_n)
+    @(posedge clk) disable iff (rst_n !== 1'b1)
     !(state_wr_en && state_rd_en && (state_wr_addr == state_rd_addr))
   );
 
   hist_ports_apart : assert property (
-    @(posedge clk) disable iff (!rst_n)
+    @(posedge clk) disable iff (rst_n !== 1'b1)
     !(hist_wr_en && hist_rd_en && (hist_wr_addr == hist_rd_addr))
   );
 
   pass2_apart : assert property (
-    @(posedge clk) disable iff (!rst_n)
+    @(posedge clk) disable iff (rst_n !== 1'b1)
     !pass2_start || (!sequence_active && token_valid == '0)
   );
 
--- a/rtl/bist_collar.sv
+++ b/rtl/bist_collar.sv
@@ -9,6 +9,7 @@
 ) (
   input  logic                     clk,
   input  logic                     rst_n,
+  input  logic                     rst_early_n,
   input  logic [7:0]               command,
   input  logic [WIDTH-1:0]         read_data,
   output logic                     bist_enable,
@@ -87,16 +88,19 @@
 
   // These flip-flops sample the reset instead of clearing on it, so that a
   // reset in the middle of a run first ends the operations at a clock edge
-  // and drops the enable one cycle later, as the macro requires.
+  // and drops the enable one cycle later, as the macro requires. The
+  // operations end at the edge at which the domain enters reset, from
+  // rst_early_n, before the clears that follow that edge move the command,
+  // and the enable falls one cycle later whatever the command then holds.
   logic data_value;
   logic pin_operation;
 
   assign pin_operation = bist_write | bist_read;
 
   always_ff @(posedge clk) begin
-    bist_enable  <= command_q[CMD_ENABLE] | (bist_enable & pin_operation);
-    bist_write   <= rst_n & command_q[CMD_WRITE] & in_range;
-    bist_read    <= rst_n & command_q[CMD_READ] & in_range;
+    bist_enable  <= (rst_early_n & command_q[CMD_ENABLE]) | (bist_enable & pin_operation);
+    bist_write   <= rst_early_n & rst_n & command_q[CMD_WRITE] & in_range;
+    bist_read    <= rst_early_n & rst_n & command_q[CMD_READ] & in_range;
     bist_address <= address_now[ADDRESS_BITS-1:0];
     data_value   <= command_q[CMD_VALUE];
   end
--- a/rtl/cfg_bridge.sv
+++ b/rtl/cfg_bridge.sv
@@ -28,6 +28,7 @@
   output logic [23:0] ring_frame_count,
   output logic        ring_lock_timeout_event,
   output logic        ring_overflow_event,
+  output logic        ring_transmit_timeout_event,
 
   // Core side
   input  logic        clk,
@@ -63,7 +64,8 @@
   input  logic [23:0] log_count,
   input  logic [23:0] frame_count,
   input  logic        lock_timeout_pulse,
-  input  logic        overflow_pulse
+  input  logic        overflow_pulse,
+  input  logic        transmit_timeout_pulse
 );
 
   // ==========================================================================
@@ -364,7 +366,8 @@
   logic        status_clk;
   logic        lock_timeout_gathered;
   logic        overflow_gathered;
-  logic [85:0] status_held;
+  logic        transmit_timeout_gathered;
+  logic [86:0] status_held;
 
   handshake_source u_status_source (
     .clk   (clk),
@@ -378,14 +381,17 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      lock_timeout_gathered <= 1'b0;
-      overflow_gathered     <= 1'b0;
+      lock_timeout_gathered     <= 1'b0;
+      overflow_gathered         <= 1'b0;
+      transmit_timeout_gathered <= 1'b0;
     end else if (status_ready) begin
-      lock_timeout_gathered <= 1'b0;
-      overflow_gathered     <= 1'b0;
+      lock_timeout_gathered     <= 1'b0;
+      overflow_gathered         <= 1'b0;
+      transmit_timeout_gathered <= 1'b0;
     end else begin
-      lock_timeout_gathered <= lock_timeout_gathered | lock_timeout_pulse;
-      overflow_gathered     <= overflow_gathered | overflow_pulse;
+      lock_timeout_gathered     <= lock_timeout_gathered | lock_timeout_pulse;
+      overflow_gathered         <= overflow_gathered | overflow_pulse;
+      transmit_timeout_gathered <= transmit_timeout_gathered | transmit_timeout_pulse;
     end
   end
 
@@ -398,7 +404,8 @@
 
   // Held status, never reset
   always_ff @(posedge status_clk) begin
-    status_held <= {lock_timeout_gathered | lock_timeout_pulse,
+    status_held <= {transmit_timeout_gathered | transmit_timeout_pulse,
+                    lock_timeout_gathered | lock_timeout_pulse,
                     overflow_gathered | overflow_pulse,
                     holdoff, bist_busy, bist_done, bist_result,
                     log_count, log_wr_ptr, frame_count};
@@ -411,7 +418,7 @@
   logic       status_pending;
   logic       status_ring_clk;
   logic       status_update;
-  logic [1:0] status_events;
+  logic [2:0] status_events;
 
   handshake_sink u_status_sink (
     .clk      (ring_clk),
@@ -440,7 +447,7 @@
       ring_log_status  <= '0;
       ring_frame_count <= '0;
     end else begin
-      status_events    <= status_held[85:84];
+      status_events    <= status_held[86:84];
       ring_holdoff     <= status_held[83];
       ring_bist_busy   <= status_held[82];
       ring_bist_done   <= status_held[81];
@@ -459,7 +466,8 @@
     end
   end
 
-  assign ring_lock_timeout_event = status_update & status_events[1];
-  assign ring_overflow_event     = status_update & status_events[0];
+  assign ring_lock_timeout_event     = status_update & status_events[1];
+  assign ring_overflow_event         = status_update & status_events[0];
+  assign ring_transmit_timeout_event = status_update & status_events[2];
 
 endmodule
--- a/rtl/descriptor_log.sv
+++ b/rtl/descriptor_log.sv
@@ -192,12 +192,12 @@
   // ==========================================================================
 
   queue_never_full : assert property (
-    @(posedge clk) disable iff (!rst_n)
+    @(posedge clk) disable iff (rst_n !== 1'b1)
     !desc_push || !full
   );
 
   word_returns_on_time : assert property (
-    @(posedge clk) disable iff (!rst_n)
+    @(posedge clk) disable iff (rst_n !== 1'b1)
     !returning_valid || desc_word_valid
   );
 
--- a/rtl/racon_clocks.sv
+++ b/rtl/racon_clocks.sv
@@ -13,6 +13,7 @@
   output logic adc_clk,
   output logic ring_clk,
   output logic core_rst_sync_n,
+  output logic core_rst_early_n,
   output logic adc_rst_sync_n,
   output logic ring_rst_sync_n
 );
@@ -50,11 +51,19 @@
     .rst_n_out        (ring_reset_source_n)
   );
 
-  reset_sync u_core_rst_sync (
+  // The core reset is sampled, so that every memory input changes only at a
+  // clock edge of the memories, also when the reset is asserted. The memory
+  // wrappers take the synchronizer's output (core_rst_early_n), one cycle
+  // ahead of the domain's reset, and drop their enables at the edge at which
+  // the domain enters reset.
+  reset_sync #(
+    .SYNC_ASSERT (1'b1)
+  ) u_core_rst_sync (
     .clk         (core_clk),
     .async_rst_n (core_rst_n),
     .test_mode   (test_mode),
-    .sync_rst_n  (core_rst_sync_n)
+    .sync_rst_n  (core_rst_sync_n),
+    .early_rst_n (core_rst_early_n)
   );
 
   reset_sync u_adc_rst_sync (
--- a/rtl/racon_core.sv
+++ b/rtl/racon_core.sv
@@ -35,6 +35,7 @@
 
   logic clk;
   logic rst_n;
+  logic rst_early_n;
   logic capture_clk;
   logic capture_rst_n;
   logic register_clk;
@@ -43,17 +44,18 @@
   assign clk = core_clk;
 
   racon_clocks u_clocks (
-    .core_clk        (core_clk),
-    .adc_clk_pin     (adc_clk),
-    .ring_clk_pin    (ring_clk),
-    .core_rst_n      (core_rst_n),
-    .ring_rst_n      (ring_rst_n),
-    .test_mode       (test_mode),
-    .adc_clk         (capture_clk),
-    .ring_clk        (register_clk),
-    .core_rst_sync_n (rst_n),
-    .adc_rst_sync_n  (capture_rst_n),
-    .ring_rst_sync_n (register_rst_n)
+    .core_clk         (core_clk),
+    .adc_clk_pin      (adc_clk),
+    .ring_clk_pin     (ring_clk),
+    .core_rst_n       (core_rst_n),
+    .ring_rst_n       (ring_rst_n),
+    .test_mode        (test_mode),
+    .adc_clk          (capture_clk),
+    .ring_clk         (register_clk),
+    .core_rst_sync_n  (rst_n),
+    .core_rst_early_n (rst_early_n),
+    .adc_rst_sync_n   (capture_rst_n),
+    .ring_rst_sync_n  (register_rst_n)
   );
 
   // Scan chains are stitched in the layout; until then their outputs are tied
@@ -167,6 +169,7 @@
     sram_2p u_sram (
       .clk               (clk),
       .rst_n             (rst_n),
+      .rst_early_n       (rst_early_n),
       .bist_hold         (bist_hold),
       .wr_en             (dl_wr_en),
       .wr_addr           (dl_wr_addr),
@@ -192,6 +195,7 @@
   ) coef_ram (
     .clk               (clk),
     .rst_n             (rst_n),
+    .rst_early_n       (rst_early_n),
     .bist_hold         (bist_hold),
     .en                (coef_en),
     .we                (1'b0),
@@ -342,6 +346,7 @@
   sram_2p hist_ram (
     .clk               (clk),
     .rst_n             (rst_n),
+    .rst_early_n       (rst_early_n),
     .bist_hold         (bist_hold),
     .wr_en             (hist_wr_en),
     .wr_addr           (hist_wr_addr),
@@ -357,6 +362,7 @@
   sram_2p state_ram (
     .clk               (clk),
     .rst_n             (rst_n),
+    .rst_early_n       (rst_early_n),
     .bist_hold         (bist_hold),
     .wr_en             (state_wr_en),
     .wr_addr           (state_wr_addr),
@@ -417,6 +423,7 @@
   ) cal_ram (
     .clk               (clk),
     .rst_n             (rst_n),
+    .rst_early_n       (rst_early_n),
     .bist_hold         (bist_hold),
     .en                (cal_en),
     .we                (1'b0),
@@ -480,6 +487,7 @@
   ) log_ram (
     .clk               (clk),
     .rst_n             (rst_n),
+    .rst_early_n       (rst_early_n),
     .bist_hold         (bist_hold),
     .en                (log_en),
     .we                (log_we),
@@ -512,46 +520,48 @@
   logic        tr;
   logic        pa_en;
   logic        lock_timeout_pulse;
+  logic        transmit_timeout_pulse;
 
   reply_keyer u_keyer (
-    .clk                (clk),
-    .rst_n              (rst_n),
-    .clear_req          (clear_req),
-    .bist_hold          (bist_hold),
-    .cfg_keyer_en       (cfg_keyer_en),
-    .cfg_start_delay    (cfg_start_delay),
-    .cfg_lock_timeout   (cfg_lock_timeout),
-    .cfg_lock_blank     (cfg_lock_blank),
-    .cfg_code_start     (cfg_code_start),
-    .retune_req         (retune_req),
-    .retune_bin         (retune_bin),
-    .outcome_valid      (outcome_valid),
-    .outcome_kind       (outcome_kind),
-    .outcome_bin        (outcome_bin),
-    .outcome_frac       (outcome_frac),
-    .keyer_idle         (keyer_idle),
-    .tuned_wait         (tuned_wait),
-    .tuned_bin          (tuned_bin),
-    .tuned_move         (tuned_move),
-    .tuned_move_bin     (tuned_move_bin),
-    .key_lookup_req     (key_lookup_req),
-    .key_lookup_bin     (key_lookup_bin),
-    .key_lookup_frac    (key_lookup_frac),
-    .key_lookup_grant   (key_lookup_grant),
-    .retune_word_valid  (retune_word_valid),
-    .key_word_valid     (key_word_valid),
-    .lookup_word        (lookup_word),
-    .port_word          (port_word),
-    .lock_sync          (lock_sync),
-    .load_strobe        (load_strobe),
-    .load_word          (load_word),
-    .key                (key),
-    .tr                 (tr),
-    .pa_en              (pa_en),
-    .lock_timeout_pulse (lock_timeout_pulse),
-    .code_en            (code_en),
-    .code_addr          (code_addr),
-    .code_rdata         (code_rdata)
+    .clk                    (clk),
+    .rst_n                  (rst_n),
+    .clear_req              (clear_req),
+    .bist_hold              (bist_hold),
+    .cfg_keyer_en           (cfg_keyer_en),
+    .cfg_start_delay        (cfg_start_delay),
+    .cfg_lock_timeout       (cfg_lock_timeout),
+    .cfg_lock_blank         (cfg_lock_blank),
+    .cfg_code_start         (cfg_code_start),
+    .retune_req             (retune_req),
+    .retune_bin             (retune_bin),
+    .outcome_valid          (outcome_valid),
+    .outcome_kind           (outcome_kind),
+    .outcome_bin            (outcome_bin),
+    .outcome_frac           (outcome_frac),
+    .keyer_idle             (keyer_idle),
+    .tuned_wait             (tuned_wait),
+    .tuned_bin              (tuned_bin),
+    .tuned_move             (tuned_move),
+    .tuned_move_bin         (tuned_move_bin),
+    .key_lookup_req         (key_lookup_req),
+    .key_lookup_bin         (key_lookup_bin),
+    .key_lookup_frac        (key_lookup_frac),
+    .key_lookup_grant       (key_lookup_grant),
+    .retune_word_valid      (retune_word_valid),
+    .key_word_valid         (key_word_valid),
+    .lookup_word            (lookup_word),
+    .port_word              (port_word),
+    .lock_sync              (lock_sync),
+    .load_strobe            (load_strobe),
+    .load_word              (load_word),
+    .key                    (key),
+    .tr                     (tr),
+    .pa_en                  (pa_en),
+    .lock_timeout_pulse     (lock_timeout_pulse),
+    .transmit_timeout_pulse (transmit_timeout_pulse),
+    .code_en                (code_en),
+    .code_addr              (code_addr),
+    .code_rdata             (code_rdata)
   );
 
   sram_1p #(
@@ -560,6 +570,7 @@
   ) code_ram (
     .clk               (clk),
     .rst_n             (rst_n),
+    .rst_early_n       (rst_early_n),
     .bist_hold         (bist_hold),
     .en                (code_en),
     .we                (1'b0),
@@ -626,35 +637,37 @@
   logic [23:0] ring_frame_count;
   logic        ring_lock_timeout_event;
   logic        ring_overflow_event;
+  logic        ring_transmit_timeout_event;
 
   reg_ring u_ring (
-    .clk                (register_clk),
-    .rst_n              (register_rst_n),
-    .scan_en            (scan_en),
-    .ring_din           (ring_din),
-    .ring_latch         (ring_latch),
-    .ring_dout          (ring_dout),
-    .cfg_word           (cfg_word),
-    .cfg_changed        (cfg_changed),
-    .mem_launch         (mem_launch),
-    .mem_write          (mem_write),
-    .mem_select         (mem_select),
-    .mem_address        (mem_address),
-    .mem_wdata          (mem_wdata),
-    .mem_busy           (mem_busy),
-    .mem_done           (mem_done),
-    .mem_rdata          (mem_rdata),
-    .bist_launch        (bist_launch),
-    .bist_ready         (bist_ready),
-    .core_reset         (ring_core_reset),
-    .holdoff            (ring_holdoff),
-    .bist_busy          (ring_bist_busy),
-    .bist_done          (ring_bist_done),
-    .bist_result        (ring_bist_result),
-    .log_status         (ring_log_status),
-    .frame_count        (ring_frame_count),
-    .lock_timeout_event (ring_lock_timeout_event),
-    .overflow_event     (ring_overflow_event)
+    .clk                    (register_clk),
+    .rst_n                  (register_rst_n),
+    .scan_en                (scan_en),
+    .ring_din               (ring_din),
+    .ring_latch             (ring_latch),
+    .ring_dout              (ring_dout),
+    .cfg_word               (cfg_word),
+    .cfg_changed            (cfg_changed),
+    .mem_launch             (mem_launch),
+    .mem_write              (mem_write),
+    .mem_select             (mem_select),
+    .mem_address            (mem_address),
+    .mem_wdata              (mem_wdata),
+    .mem_busy               (mem_busy),
+    .mem_done               (mem_done),
+    .mem_rdata              (mem_rdata),
+    .bist_launch            (bist_launch),
+    .bist_ready             (bist_ready),
+    .core_reset             (ring_core_reset),
+    .holdoff                (ring_holdoff),
+    .bist_busy              (ring_bist_busy),
+    .bist_done              (ring_bist_done),
+    .bist_result            (ring_bist_result),
+    .log_status             (ring_log_status),
+    .frame_count            (ring_frame_count),
+    .lock_timeout_event     (ring_lock_timeout_event),
+    .overflow_event         (ring_overflow_event),
+    .transmit_timeout_event (ring_transmit_timeout_event)
   );
 
   logic        bist_start;
@@ -663,63 +676,65 @@
   logic [24:0] bist_result;
 
   cfg_bridge u_bridge (
-    .ring_clk                (register_clk),
-    .ring_rst_n              (register_rst_n),
-    .cfg_word                (cfg_word),
-    .cfg_changed             (cfg_changed),
-    .mem_launch              (mem_launch),
-    .mem_write               (mem_write),
-    .mem_select              (mem_select),
-    .mem_address             (mem_address),
-    .mem_wdata               (mem_wdata),
-    .mem_busy                (mem_busy),
-    .mem_done                (mem_done),
-    .mem_rdata               (mem_rdata),
-    .bist_launch             (bist_launch),
-    .bist_ready              (bist_ready),
-    .ring_core_reset         (ring_core_reset),
-    .ring_holdoff            (ring_holdoff),
-    .ring_bist_busy          (ring_bist_busy),
-    .ring_bist_done          (ring_bist_done),
-    .ring_bist_result        (ring_bist_result),
-    .ring_log_status         (ring_log_status),
-    .ring_frame_count        (ring_frame_count),
-    .ring_lock_timeout_event (ring_lock_timeout_event),
-    .ring_overflow_event     (ring_overflow_event),
-    .clk                     (clk),
-    .rst_n                   (rst_n),
-    .scan_en                 (scan_en),
-    .frame_boundary          (frame_boundary),
-    .cfg_detect_en           (cfg_detect_en),
-    .cfg_coef_bank           (cfg_coef_bank),
-    .cfg_keyer_en            (cfg_keyer_en),
-    .cfg_floor_k             (cfg_floor_k),
-    .cfg_peak_fraction       (cfg_peak_fraction),
-    .cfg_width_min           (cfg_width_min),
-    .cfg_width_max           (cfg_width_max),
-    .cfg_start_delay         (cfg_start_delay),
-    .cfg_lock_timeout        (cfg_lock_timeout),
-    .cfg_lock_blank          (cfg_lock_blank),
-    .cfg_code_start          (cfg_code_start),
-    .win_req                 (win_req),
-    .win_we                  (win_we),
-    .win_addr                (win_addr),
-    .win_wdata               (win_wdata),
-    .win_done                (win_done),
-    .coef_win_rdata          (coef_win_rdata),
-    .cal_win_rdata           (cal_win_rdata),
-    .code_win_rdata          (code_win_rdata),
-    .log_win_rdata           (log_win_rdata),
-    .bist_start              (bist_start),
-    .holdoff                 (detector_holdoff | clear_busy),
-    .bist_busy               (bist_busy),
-    .bist_done               (bist_done),
-    .bist_result             (bist_result),
-    .log_wr_ptr              (log_wr_ptr),
-    .log_count               (log_count),
-    .frame_count             (frame_count),
-    .lock_timeout_pulse      (lock_timeout_pulse),
-    .overflow_pulse          (overflow_pulse)
+    .ring_clk                    (register_clk),
+    .ring_rst_n                  (register_rst_n),
+    .cfg_word                    (cfg_word),
+    .cfg_changed                 (cfg_changed),
+    .mem_launch                  (mem_launch),
+    .mem_write                   (mem_write),
+    .mem_select                  (mem_select),
+    .mem_address                 (mem_address),
+    .mem_wdata                   (mem_wdata),
+    .mem_busy                    (mem_busy),
+    .mem_done                    (mem_done),
+    .mem_rdata                   (mem_rdata),
+    .bist_launch                 (bist_launch),
+    .bist_ready                  (bist_ready),
+    .ring_core_reset             (ring_core_reset),
+    .ring_holdoff                (ring_holdoff),
+    .ring_bist_busy              (ring_bist_busy),
+    .ring_bist_done              (ring_bist_done),
+    .ring_bist_result            (ring_bist_result),
+    .ring_log_status             (ring_log_status),
+    .ring_frame_count            (ring_frame_count),
+    .ring_lock_timeout_event     (ring_lock_timeout_event),
+    .ring_overflow_event         (ring_overflow_event),
+    .ring_transmit_timeout_event (ring_transmit_timeout_event),
+    .clk                         (clk),
+    .rst_n                       (rst_n),
+    .scan_en                     (scan_en),
+    .frame_boundary              (frame_boundary),
+    .cfg_detect_en               (cfg_detect_en),
+    .cfg_coef_bank               (cfg_coef_bank),
+    .cfg_keyer_en                (cfg_keyer_en),
+    .cfg_floor_k                 (cfg_floor_k),
+    .cfg_peak_fraction           (cfg_peak_fraction),
+    .cfg_width_min               (cfg_width_min),
+    .cfg_width_max               (cfg_width_max),
+    .cfg_start_delay             (cfg_start_delay),
+    .cfg_lock_timeout            (cfg_lock_timeout),
+    .cfg_lock_blank              (cfg_lock_blank),
+    .cfg_code_start              (cfg_code_start),
+    .win_req                     (win_req),
+    .win_we                      (win_we),
+    .win_addr                    (win_addr),
+    .win_wdata                   (win_wdata),
+    .win_done                    (win_done),
+    .coef_win_rdata              (coef_win_rdata),
+    .cal_win_rdata               (cal_win_rdata),
+    .code_win_rdata              (code_win_rdata),
+    .log_win_rdata               (log_win_rdata),
+    .bist_start                  (bist_start),
+    .holdoff                     (detector_holdoff | clear_busy),
+    .bist_busy                   (bist_busy),
+    .bist_done                   (bist_done),
+    .bist_result                 (bist_result),
+    .log_wr_ptr                  (log_wr_ptr),
+    .log_count                   (log_count),
+    .frame_count                 (frame_count),
+    .lock_timeout_pulse          (lock_timeout_pulse),
+    .overflow_pulse              (overflow_pulse),
+    .transmit_timeout_pulse      (transmit_timeout_pulse)
   );
 
   // ==========================================================================
--- a/rtl/reg_ring.sv
+++ b/rtl/reg_ring.sv
@@ -30,7 +30,8 @@
   input  logic [31:0] log_status,
   input  logic [23:0] frame_count,
   input  logic        lock_timeout_event,
-  input  logic        overflow_event
+  input  logic        overflow_event,
+  input  logic        transmit_timeout_event
 );
 
   // ==========================================================================
@@ -255,12 +256,12 @@
   // Sticky status bits
   // ==========================================================================
 
-  logic [3:0] sticky;
-  logic [3:0] sticky_set;
-  logic [3:0] sticky_clear;
+  logic [4:0] sticky;
+  logic [4:0] sticky_set;
+  logic [4:0] sticky_clear;
 
-  assign sticky_set   = {overrun, refused, overflow_event, lock_timeout_event};
-  assign sticky_clear = hit(write, address, ADDR_STICKY_CLEAR) ? data[8:5] : 4'd0;
+  assign sticky_set   = {transmit_timeout_event, overrun, refused, overflow_event, lock_timeout_event};
+  assign sticky_clear = hit(write, address, ADDR_STICKY_CLEAR) ? data[9:5] : 5'd0;
 
   // A cause in the same cycle as the clear leaves the bit set
   always_ff @(posedge clk or negedge rst_n) begin
@@ -277,7 +278,7 @@
 
   logic [31:0] status_word;
 
-  assign status_word = {23'd0, sticky, mem_busy, bist_done, bist_busy, holdoff, core_reset};
+  assign status_word = {22'd0, sticky, mem_busy, bist_done, bist_busy, holdoff, core_reset};
 
   always_comb begin
     case (address)
--- a/rtl/reply_keyer.sv
+++ b/rtl/reply_keyer.sv
@@ -43,6 +43,7 @@
   output logic        tr,
   output logic        pa_en,
   output logic        lock_timeout_pulse,
+  output logic        transmit_timeout_pulse,
 
   output logic        code_en,
   output logic [7:0]  code_addr,
@@ -54,6 +55,9 @@
   localparam logic [1:0] OUTCOME_OTHER    = 2'd2;
   localparam logic [1:0] OUTCOME_OPEN     = 2'd3;
 
+  // Longest reply, one pulse repetition interval of a 1 kHz radar
+  localparam logic [17:0] TRANSMIT_LIMIT = 18'd140000;
+
   typedef enum logic [2:0] {
     IDLE,
     AWAIT,
@@ -78,6 +82,7 @@
   logic [19:0]   counter;
   logic [7:0]    blank;
   logic          lock_ok;
+  logic          transmit_timeout;
 
   // Clearing keyer_en or a memory test ends any reply
   assign abort   = ~cfg_keyer_en | bist_hold;
@@ -126,7 +131,7 @@
   assign element_units = (element[13:0] == 14'd0) ? 14'd1 : element[13:0];
 
   assign start_read   = fetch_done & (action != RETUNE);
-  assign take_element = ~abort
+  assign take_element = ~abort & ~transmit_timeout
                       & (((state == LOCK) & lock_ok & element_valid)
                        | ((state == PLAY) & (counter == 20'd1) & ~element_last));
   assign next_read    = take_element & ~element[14];
@@ -158,22 +163,43 @@
   end
 
   // ==========================================================================
+  // Transmit time-out
+  // ==========================================================================
+
+  // Cycles left before the time-out, counted through PLAY from the first
+  // element. A reply whose last element ends on the last cycle completes.
+  logic [17:0] transmit_left;
+
+  assign transmit_timeout = (state == PLAY) & (transmit_left == 18'd1)
+                          & ~((counter == 20'd1) & element_last);
+
+  always_ff @(posedge clk) begin
+    if (state == LOCK && take_element) begin
+      transmit_left <= TRANSMIT_LIMIT;
+    end else if (state == PLAY) begin
+      transmit_left <= transmit_left - 18'd1;
+    end
+  end
+
+  // ==========================================================================
   // Sequence
   // ==========================================================================
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      state              <= IDLE;
-      action             <= COMPARE;
-      fetch_granted      <= 1'b0;
-      counter            <= 20'd0;
-      key                <= 1'b0;
-      tr                 <= 1'b0;
-      pa_en              <= 1'b0;
-      element_last       <= 1'b0;
-      lock_timeout_pulse <= 1'b0;
+      state                  <= IDLE;
+      action                 <= COMPARE;
+      fetch_granted          <= 1'b0;
+      counter                <= 20'd0;
+      key                    <= 1'b0;
+      tr                     <= 1'b0;
+      pa_en                  <= 1'b0;
+      element_last           <= 1'b0;
+      lock_timeout_pulse     <= 1'b0;
+      transmit_timeout_pulse <= 1'b0;
     end else begin
-      lock_timeout_pulse <= 1'b0;
+      lock_timeout_pulse     <= 1'b0;
+      transmit_timeout_pulse <= transmit_timeout & ~abort;
       if (take_element) begin
         key          <= element[15];
         pa_en        <= 1'b1;
@@ -260,7 +286,7 @@
           end
 
           PLAY: begin
-            if (abort || (counter == 20'd1)) begin
+            if (abort || transmit_timeout || (counter == 20'd1)) begin
               key   <= 1'b0;
               state <= LOWER_PA;
             end else begin
@@ -302,12 +328,12 @@
   // ==========================================================================
 
   retune_only_when_idle : assert property (
-    @(posedge clk) disable iff (!rst_n)
+    @(posedge clk) disable iff (rst_n !== 1'b1)
     !retune_req || state == IDLE
   );
 
   element_ready_in_time : assert property (
-    @(posedge clk) disable iff (!rst_n)
+    @(posedge clk) disable iff (rst_n !== 1'b1)
     !(state == PLAY && counter == 20'd1 && !element_last && !abort) || element_valid
   );
 
--- a/rtl/reset_sync.sv
+++ b/rtl/reset_sync.sv
@@ -3,31 +3,58 @@
 // Reset synchronizer with test bypass
 // ============================================================================
 
-module reset_sync (
+module reset_sync #(
+  parameter bit SYNC_ASSERT = 1'b0
+) (
   input  logic clk,
   input  logic async_rst_n,
   input  logic test_mode,
-  output logic sync_rst_n
+  output logic sync_rst_n,
+  output logic early_rst_n
 );
 
   logic stage1;
   logic stage2;
+  logic domain_rst_n;
 
-  always_ff @(posedge clk or negedge async_rst_n) begin
-    if (!async_rst_n) begin
-      stage1 <= 1'b0;
-      stage2 <= 1'b0;
-    end else begin
-      stage1 <= 1'b1;
+  // With SYNC_ASSERT the pin is sampled on both edges, so that the domain
+  // enters reset at a clock edge and no register clears between edges. The
+  // domain's reset then comes from a third register, one cycle after the
+  // synchronizer's output, which early_rst_n gives. Registers that sample
+  // early_rst_n change at the same edge as this third register, through
+  // timed data paths, while the clears that it starts may reach their
+  // registers more than one cycle after that edge.
+  if (SYNC_ASSERT) begin : g_sampled
+    logic stage3;
+
+    always_ff @(posedge clk) begin
+      stage1 <= async_rst_n;
       stage2 <= stage1;
+      stage3 <= stage2;
+    end
+
+    assign domain_rst_n = stage3;
+  end else begin : g_cleared
+    always_ff @(posedge clk or negedge async_rst_n) begin
+      if (!async_rst_n) begin
+        stage1 <= 1'b0;
+        stage2 <= 1'b0;
+      end else begin
+        stage1 <= 1'b1;
+        stage2 <= stage1;
+      end
     end
+
+    assign domain_rst_n = stage2;
   end
 
+  assign early_rst_n = stage2;
+
   // Test mode takes the pin directly so that scan controls every reset. The
   // bypass is a kit cell, because synthesis otherwise merges the pin into the
   // synchronized output and the raw reset reaches every register
   sg13g2_mux2_1 u_cell (
-    .A0 (stage2),
+    .A0 (domain_rst_n),
     .A1 (async_rst_n),
     .S  (test_mode),
     .X  (sync_rst_n)
--- a/rtl/sram_1p.sv
+++ b/rtl/sram_1p.sv
@@ -9,6 +9,7 @@
 ) (
   input  logic                     clk,
   input  logic                     rst_n,
+  input  logic                     rst_early_n,
   input  logic                     bist_hold,
   input  logic                     en,
   input  logic                     we,
@@ -34,10 +35,14 @@
 
   // Sampled, not reset, so that reset and bist_hold remove the enables at a
   // clock edge of the memory instead of in the middle of an access.
+  // rst_early_n falls one cycle ahead of rst_n's source, so allow falls at
+  // the edge at which the domain enters reset, through a timed path, and
+  // holds the enables low while the clears that follow that edge move the
+  // other inputs.
   logic allow;
 
   always_ff @(posedge clk) begin
-    allow <= rst_n & ~bist_hold;
+    allow <= rst_early_n & rst_n & ~bist_hold;
   end
 
   // ==========================================================================
@@ -95,6 +100,7 @@
   ) u_collar (
     .clk          (clk),
     .rst_n        (rst_n),
+    .rst_early_n  (rst_early_n),
     .command      (bist_command),
     .read_data    (rdata),
     .bist_enable  (bist_enable),
--- a/rtl/sram_2p.sv
+++ b/rtl/sram_2p.sv
@@ -6,6 +6,7 @@
 module sram_2p (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        rst_early_n,
   input  logic        bist_hold,
   input  logic        wr_en,
   input  logic [7:0]  wr_addr,
@@ -24,10 +25,14 @@
 
   // Sampled, not reset, so that reset and bist_hold remove the enables at a
   // clock edge of the memory instead of in the middle of an access.
+  // rst_early_n falls one cycle ahead of rst_n's source, so allow falls at
+  // the edge at which the domain enters reset, through a timed path, and
+  // holds the enables low while the clears that follow that edge move the
+  // other inputs.
   logic allow;
 
   always_ff @(posedge clk) begin
-    allow <= rst_n & ~bist_hold;
+    allow <= rst_early_n & rst_n & ~bist_hold;
   end
 
   logic write_enable;
@@ -52,6 +57,7 @@
   ) u_collar (
     .clk          (clk),
     .rst_n        (rst_n),
+    .rst_early_n  (rst_early_n),
     .command      (bist_command),
     .read_data    (rd_data),
     .bist_enable  (bist_enable),
@@ -117,7 +123,7 @@
   // ==========================================================================
 
   same_address_read_write : assert property (
-    @(posedge clk) disable iff (!rst_n)
+    @(posedge clk) disable iff (rst_n !== 1'b1)
     !(write_enable && read_enable && (wr_addr == rd_addr))
   );
 
--- a/rtl/synth_port.sv
+++ b/rtl/synth_port.sv
@@ -132,7 +132,7 @@
 
   // Loads at least two half-rate cycles apart
   loads_apart : assert property (
-    @(posedge clk) disable iff (!rst_n)
+    @(posedge clk) disable iff (rst_n !== 1'b1)
     !load_strobe || (!load_pending && !stage_load)
   );
 
