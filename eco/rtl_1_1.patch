# ============================================================================
# rtl_1_1.patch
# Release 1.1 run at the width limit
# ============================================================================

--- a/rtl/bin_detector.sv
+++ b/rtl/bin_detector.sv
@@ -689,8 +689,9 @@
   // ==========================================================================
 
   // A group closes as one run when none of its bins stays open. Otherwise
-  // its closing bins are absorbed, and a tuned bin among them moves to the
-  // group's strongest open bin.
+  // its bins that close at the width limit give one run at the strongest of
+  // them, and its other closing bins are absorbed. A tuned bin among the
+  // absorbed ones moves to the group's strongest open bin.
   logic       tuned_waiting;
   logic [4:0] tuned_target;
   logic       group_fresh;
@@ -708,6 +709,14 @@
   logic       kept_valid;
   logic [5:0] kept_pk;
   logic [4:0] kept_bin;
+  logic       close_limit;
+  logic       limit_valid;
+  logic       limit_tuned;
+  logic [5:0] limit_pk;
+  logic [4:0] limit_bin;
+  logic [4:0] limit_width;
+  logic [2:0] limit_frac;
+  logic       limit_takes;
   logic       flush;
   logic       group_end;
   logic       closed_takes;
@@ -723,6 +732,8 @@
   assign tuned_here   = tuned_waiting & (token_bin[4] == tuned_target);
   assign closed_takes = close_live & (~in_group | ~closed_valid | (close_pk > closed_pk));
   assign kept_takes   = open_live & (~in_group | ~kept_valid | (open_pk > kept_pk));
+  assign close_limit  = close_live & close_qualified;
+  assign limit_takes  = close_limit & (~in_group | ~limit_valid | (close_pk > limit_pk));
   assign group_end    = (token_valid[4] & ~active_live & in_group) | (flush & group_active);
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -733,6 +744,8 @@
       group_tuned  <= 1'b0;
       closed_valid <= 1'b0;
       kept_valid   <= 1'b0;
+      limit_valid  <= 1'b0;
+      limit_tuned  <= 1'b0;
     end else begin
       flush <= token_valid[4] & (token_bin[4] == 5'd31);
       if (token_valid[4]) begin
@@ -742,6 +755,8 @@
           group_tuned  <= (in_group & group_tuned) | (close_live & tuned_here);
           closed_valid <= (in_group & closed_valid) | close_live;
           kept_valid   <= (in_group & kept_valid) | open_live;
+          limit_valid  <= (in_group & limit_valid) | close_limit;
+          limit_tuned  <= (in_group & limit_tuned) | (close_limit & tuned_here);
         end
       end else if (flush) begin
         group_active <= 1'b0;
@@ -766,6 +781,20 @@
     end
   end
 
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      limit_pk    <= 6'd0;
+      limit_bin   <= 5'd0;
+      limit_width <= 5'd0;
+      limit_frac  <= 3'd0;
+    end else if (token_valid[4] && limit_takes) begin
+      limit_pk    <= close_pk;
+      limit_bin   <= token_bin[4];
+      limit_width <= close_width;
+      limit_frac  <= close_frac;
+    end
+  end
+
   // Closed groups and moves
   logic       run_valid;
   logic [4:0] run_first;
@@ -775,14 +804,28 @@
   logic [4:0] run_width;
   logic [2:0] run_peak_frac;
   logic       run_qualified;
+  logic       run_limit;
+  logic       run_limit_tuned;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       run_valid  <= 1'b0;
       tuned_move <= 1'b0;
     end else begin
-      run_valid  <= group_end & ~group_open & pass2_ok & ~kill;
-      tuned_move <= group_end & group_open & group_tuned & pass2_ok & ~kill;
+      run_valid  <= group_end & (~group_open | limit_valid) & pass2_ok & ~kill;
+      tuned_move <= group_end & group_open & group_tuned & ~limit_tuned & pass2_ok & ~kill;
+    end
+  end
+
+  // The run of a group that stays open holds only its bins closed at the
+  // limit, so its own flag, not the group's bin range, marks it tuned.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      run_limit       <= 1'b0;
+      run_limit_tuned <= 1'b0;
+    end else if (group_end) begin
+      run_limit       <= group_open;
+      run_limit_tuned <= limit_tuned;
     end
   end
 
@@ -790,11 +833,11 @@
     if (group_end) begin
       run_first      <= group_first;
       run_last       <= flush ? 5'd31 : token_bin[4] - 5'd1;
-      run_pk         <= closed_pk;
-      run_peak       <= closed_bin;
-      run_width      <= closed_width;
-      run_peak_frac  <= closed_frac;
-      run_qualified  <= closed_qualified;
+      run_pk         <= group_open ? limit_pk : closed_pk;
+      run_peak       <= group_open ? limit_bin : closed_bin;
+      run_width      <= group_open ? limit_width : closed_width;
+      run_peak_frac  <= group_open ? limit_frac : closed_frac;
+      run_qualified  <= group_open | closed_qualified;
       tuned_move_bin <= kept_bin;
     end
   end
@@ -845,7 +888,8 @@
   logic [2:0] tuned_frac;
 
   assign run_accepted = (run_width >= pass2_width_min) & (run_width <= pass2_width_max);
-  assign run_tuned    = tuned_waiting & (run_first <= tuned_target) & (tuned_target <= run_last);
+  assign run_tuned    = run_limit ? run_limit_tuned
+                                  : tuned_waiting & (run_first <= tuned_target) & (tuned_target <= run_last);
   assign run_best     = run_accepted & (~accepted_valid | (run_pk > accepted_pk));
 
   // Onset by carry select on the frame number, whose upper part less one is
