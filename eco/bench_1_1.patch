# ============================================================================
# bench_1_1.patch
# Release 1.1 bench runs at the width limit
# ============================================================================

--- a/tb/racon_case.sv
+++ b/tb/racon_case.sv
@@ -48,6 +48,14 @@
   // Frame index from which the model's keyer is no longer cycle-exact
   int          exact_until_frame;
 
+  // Register writes made while the stream holds before a frame
+  localparam int MAX_WRITES = 16;
+
+  int          write_count;
+  int          write_frame   [MAX_WRITES];
+  logic [7:0]  write_address [MAX_WRITES];
+  logic [31:0] write_value   [MAX_WRITES];
+
   int          count_rows;
   int          qualifying  [MAX_FRAMES];
   int          runs        [MAX_FRAMES];
@@ -228,6 +236,29 @@
     end
     $fclose(handle);
 
+    write_count = 0;
+    handle = open_file("writes.txt");
+    while (!$feof(handle)) begin
+      int    frame;
+      int    address;
+      int    value;
+      line = "";
+      void'($fgets(line, handle));
+      if (skip_line(line))
+        continue;
+      if ($sscanf(line, "%d %s 0x%h 0x%h", frame, key, address, value) != 4)
+        fail($sformatf("writes.txt line not understood: %s", line));
+      if (write_count >= MAX_WRITES)
+        fail("too many register writes");
+      if (write_count > 0 && frame <= write_frame[write_count - 1])
+        fail($sformatf("writes.txt is not in frame order at frame %0d", frame));
+      write_frame[write_count]   = frame;
+      write_address[write_count] = address[7:0];
+      write_value[write_count]   = value;
+      write_count++;
+    end
+    $fclose(handle);
+
     count_rows = 0;
     handle = open_file("counts.txt");
     while (!$feof(handle)) begin
@@ -250,10 +281,20 @@
     $fclose(handle);
 
     loaded = 1'b1;
-    $display("CASE %s: %0d frames, %0d descriptors, %0d retunes, keyer exact until frame %0d",
-             name, frame_count, descriptor_count, retune_count, exact_until_frame);
+    $display("CASE %s: %0d frames, %0d descriptors, %0d retunes, %0d register writes, keyer exact until frame %0d",
+             name, frame_count, descriptor_count, retune_count, write_count, exact_until_frame);
   endtask
 
+  // Replies expected: descriptors with the answered bit that no mask hides
+  function automatic int answered_count();
+    int count;
+    count = 0;
+    for (int index = 0; index < descriptor_count; index++)
+      if (descriptor_value[index][31] && descriptor_mask[index][31])
+        count++;
+    return count;
+  endfunction
+
   // Descriptors expected by the end of a frame
   function automatic int descriptors_by_frame(int frame);
     int count;
--- a/tb/racon_tb.sv
+++ b/tb/racon_tb.sv
@@ -456,6 +456,9 @@
   // Case set-up and playback
   // ==========================================================================
 
+  // Expected results of release 1.1, which every chip case is judged by
+  localparam string CASES = "chip_1_1/";
+
   logic [31:0] case_config [CONFIG_COUNT];
   int          case_log_count;
   int          case_log_address;
@@ -485,16 +488,54 @@
     synth.lock_blank_cycles = get_config(REG_LOCK_BLANK) & 32'hFF;
   endtask
 
+  // A register write applies from its frame exactly: the stream holds
+  // before that frame until the previous one has been processed, and resumes
+  // once the core has taken the new value, which it does at once with no
+  // frame in flight
+  localparam real WRITE_SETTLE_NS = 2000.0;
+  localparam real WRITE_TAKEN_NS  = 1000.0;
+
+  bit writes_done = 1'b1;
+
+  task automatic play_writes();
+    real saved_period;
+    for (int index = 0; index < expected.write_count; index++) begin
+      adc.wait_sent(16 * expected.write_frame[index]);
+      #(WRITE_SETTLE_NS);
+      if (adc.sent != 16 * expected.write_frame[index])
+        fail("case.write", $sformatf("stream did not hold before frame %0d", expected.write_frame[index]));
+      saved_period = ring_period_ns;
+      set_ring_period(RING_FAST_NS);
+      ring.write_register(expected.write_address[index], expected.write_value[index]);
+      set_ring_period(saved_period);
+      set_config(expected.write_address[index], expected.write_value[index]);
+      #(WRITE_TAKEN_NS);
+      pass($sformatf("case.write[%0d]", index),
+           $sformatf("register %02h = %08h before frame %0d", expected.write_address[index],
+                     expected.write_value[index], expected.write_frame[index]));
+      adc.hold_at = (index + 1 < expected.write_count) ? 16 * expected.write_frame[index + 1] : -1;
+    end
+    writes_done = 1'b1;
+  endtask
+
   // The log and port positions are taken first, so results are checked
   // relative to them
   task automatic start_case(input bit noise_after);
     read_log_status(case_log_count, case_log_address);
     case_load_base       = synth.load_count;
     adc.noise_after_play = noise_after;
+    writes_done          = (expected.write_count == 0);
+    if (expected.write_count > 0)
+      adc.hold_at = 16 * expected.write_frame[0];
     adc.start(adc.MODE_PLAY, expected.sample_count);
+    if (expected.write_count > 0)
+      fork
+        play_writes();
+      join_none
   endtask
 
   task automatic finish_case(input real settle_ns);
+    wait (writes_done);
     adc.wait_sent(expected.sample_count);
     if (adc.noise_after_play)
       adc.stop();
@@ -1117,7 +1158,7 @@
   // Samples come with irregular gaps, so frames arrive at uneven intervals
   task automatic test_sweep();
     watchdog_ns = 2.0e6;
-    prepare_case("chip/all_bins");
+    prepare_case({CASES, "all_bins"});
     adc.gaps = 1'b1;
     run_case("sweep", BOUND_CONTEND_CYCLES, BOUND_OTHER_CYCLES);
     check_frame_count("sweep.frame_count", expected.frame_count);
@@ -1130,7 +1171,7 @@
     int  key_index;
     int  tr_index;
     watchdog_ns = 1.0e6;
-    prepare_case("chip/latency");
+    prepare_case({CASES, "latency"});
     pa_index  = synth.pa_rise_count;
     key_index = synth.key_edge_count;
     tr_index  = synth.tr_fall_count;
@@ -1146,18 +1187,23 @@
 
   task automatic test_strong();
     watchdog_ns = 1.5e6;
-    prepare_case("chip/strong_tones");
+    prepare_case({CASES, "strong_tones"});
     run_case("strong", BOUND_CONTEND_CYCLES, BOUND_OTHER_CYCLES);
     check_frame_count("strong.frame_count", expected.frame_count);
   endtask
 
+  // The strong-tone case runs first, so that the retune choices among
+  // several interrogations take one run of the sign-off's bench
   task automatic test_spike();
-    watchdog_ns = 2.0e6;
-    prepare_case("chip/spike_stronger");
+    watchdog_ns = 3.0e6;
+    prepare_case({CASES, "strong_tones"});
+    run_case("spike.strong", BOUND_CONTEND_CYCLES, BOUND_OTHER_CYCLES);
+    check_frame_count("spike.strong.frame_count", expected.frame_count);
+    next_case({CASES, "spike_stronger"});
     run_case("spike.spike_stronger", BOUND_CONTEND_CYCLES, BOUND_OTHER_CYCLES);
-    next_case("chip/pulse_stronger");
+    next_case({CASES, "pulse_stronger"});
     run_case("spike.pulse_stronger", BOUND_CONTEND_CYCLES, BOUND_OTHER_CYCLES);
-    next_case("chip/spike_offset");
+    next_case({CASES, "spike_offset"});
     run_case("spike.spike_offset", BOUND_CONTEND_CYCLES, BOUND_OTHER_CYCLES);
   endtask
 
@@ -1170,7 +1216,7 @@
 
   task automatic test_twoend();
     watchdog_ns = 1.0e6;
-    prepare_case("chip/same_end");
+    prepare_case({CASES, "same_end"});
     set_ring_period(RING_FAST_NS);
     traffic_stop = 1'b0;
     traffic_done = 1'b0;
@@ -1212,7 +1258,7 @@
     int          tr_index;
 
     watchdog_ns = 1.0e6;
-    load_case("chip/true_width");
+    load_case({CASES, "true_width"});
     synth.set_lock_mode(synth.LOCK_HIGH);
     power_up();
     load_case_memories();
@@ -1243,6 +1289,66 @@
                 $sformatf("T/R %.1f cycles after frame %0d ends, start delay %0d cycles", delay,
                           expected.descriptor_frame[0], FLOOR_START_DELAY * 16));
     check_reply("floor", pa_index, key_index, synth.tr_fall_count - 1);
+
+    next_case({CASES, "limit_pair"});
+    run_limit_case("floor.limit_pair");
+  endtask
+
+  // ==========================================================================
+  // Test maxwidth: runs of bins that close at the width limit
+  // ==========================================================================
+
+  // Descriptors are checked first, so that a lost run shows as the log count.
+  // Every load takes the bound of a tune, which holds it to its own frame:
+  // loads at an acceptance come about 135 cycles after their frame, so one
+  // made a frame late would exceed it. Every answered descriptor has one
+  // reply, and the amplifier rises only after the last load of the case.
+  task automatic run_limit_case(input string name);
+    int pa_index;
+    int key_index;
+    int tr_index;
+    int replies;
+    pa_index  = synth.pa_rise_count;
+    key_index = synth.key_edge_count;
+    tr_index  = synth.tr_fall_count;
+    start_case(1'b0);
+    finish_case(4000.0);
+    check_descriptors(name);
+    check_retunes(name, BOUND_TUNE_CYCLES, BOUND_TUNE_CYCLES);
+    replies = synth.pa_rise_count - pa_index;
+    expect_equal({name, ".replies"}, expected.answered_count(), replies);
+    if (replies > 0) begin
+      check_reply(name, pa_index, key_index, tr_index);
+      expect_true({name, ".amplifier_after_load"},
+                  synth.load_count > case_load_base && synth.pa_rise_time[pa_index] > synth.load_time[synth.load_count - 1],
+                  $sformatf("PA rose %.1f cycles after the last of %0d loads",
+                            cycles(synth.pa_rise_time[pa_index] - synth.load_time[synth.load_count - 1]),
+                            synth.load_count - case_load_base));
+    end
+    check_frame_count({name, ".frame_count"}, expected.frame_count);
+  endtask
+
+  // +case=NAME runs one case alone
+  task automatic test_maxwidth();
+    string names [5] = '{"limit_busy", "limit_tuned", "limit_lowered", "limit_reopen", "limit_same_frame"};
+    string only;
+    bit    first;
+    watchdog_ns = 2.0e6;
+    if (!$value$plusargs("case=%s", only))
+      only = "";
+    first = 1'b1;
+    foreach (names[index]) begin
+      if (only != "" && only != names[index])
+        continue;
+      if (first)
+        prepare_case({CASES, names[index]});
+      else
+        next_case({CASES, names[index]});
+      first = 1'b0;
+      run_limit_case({"maxwidth.", names[index]});
+    end
+    if (first)
+      fail("maxwidth", {"unknown case ", only});
   endtask
 
   // ==========================================================================
@@ -1282,7 +1388,7 @@
     logic [31:0] status;
 
     watchdog_ns = 2.0e6;
-    prepare_case("chip/low_noise");
+    prepare_case({CASES, "low_noise"});
     set_ring_period(RING_FAST_NS);
     adc.gaps    = 1'b1;
     adc.hold_at = 16 * MARGIN_HOLDS[0];
@@ -1341,7 +1447,7 @@
     watchdog_ns = 2.0e6;
 
     // A short time-out ends the first reply long before the second interrogation
-    load_case("chip/strong_tones");
+    load_case({CASES, "strong_tones"});
     timeout_units = 32'd16;
     synth.set_lock_mode(synth.LOCK_LOW);
     power_up();
@@ -1376,7 +1482,7 @@
 
     // Lock held high through a reload: the PA waits for the blank after the
     // second load even though lock never fell
-    next_case("chip/late_start");
+    next_case({CASES, "late_start"});
     load_index    = synth.load_count;
     pa_index      = synth.pa_rise_count;
     tr_rise_index = synth.tr_rise_count;
@@ -1450,7 +1556,7 @@
     watchdog_ns = 3.0e6;
     set_ring_period(RING_PERIOD_NS);
     ring_period_pinned = 1'b1;
-    prepare_case("chip/virus");
+    prepare_case({CASES, "virus"});
     for (int frame = 0; frame < expected.count_rows; frame++)
       if (!expected.holdoff[frame] && (expected.qualifying[frame] != 32 || expected.descriptors[frame] != 1))
         fail("virus.case", $sformatf("model frame %0d has %0d qualifying bins and %0d descriptors", frame,
@@ -1678,7 +1784,7 @@
     realtime     release_time;
 
     watchdog_ns = 4.0e6;
-    prepare_case("chip/true_width");
+    prepare_case({CASES, "true_width"});
 
     // Core reset in mid-traffic, then the model's case from the cleared core.
     // Samples during the reset and the clear must not reach the delay line,
@@ -1801,7 +1907,7 @@
     real         duration;
 
     watchdog_ns = 2.0e6;
-    prepare_case("chip/latency");
+    prepare_case({CASES, "latency"});
     set_ring_period(RING_FAST_NS);
 
     // Launch while a reply is keyed and frames keep arriving
@@ -1851,7 +1957,7 @@
     // case's frames are aligned with the clear as the fast ring places them,
     // so the pinned ring leaves it out.
     if (!ring_period_pinned) begin
-      load_case("chip/pulse_stronger");
+      load_case({CASES, "pulse_stronger"});
       load_case_memories();
       configure_case();
       set_ring_period(RING_PERIOD_NS);
@@ -2099,6 +2205,7 @@
       "bist":    test_bist();
       "floor":   test_floor();
       "margins": test_margins();
+      "maxwidth": test_maxwidth();
       "bistfault": test_bistfault();
       "early_detect": test_early_detect();
       default:   fail("bench", {"unknown test ", test_name});
