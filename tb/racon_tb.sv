// ============================================================================
// racon_tb.sv
// Self-checking top-level testbench of racon_top
// ============================================================================

`timescale 1ns/1ps

module racon_tb;

  import racon_tb_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  localparam real ADC_PERIOD_NS  = 10.0;
  localparam real RING_PERIOD_NS = 50.0;
  localparam real RING_FAST_NS   = 10.0;

  real  core_period_ns = 7.1428;
  real  ring_period_ns = RING_PERIOD_NS;
  bit   core_clock_hold = 1'b0;

  logic core_clk = 1'b0;
  logic adc_clk  = 1'b0;
  logic ring_clk = 1'b0;

  // A held core clock stops low, after its next falling edge
  initial begin
    #1.0;
    forever begin
      #(core_period_ns / 2.0);
      if (!(core_clock_hold && !core_clk))
        core_clk = ~core_clk;
    end
  end

  initial begin
    #2.3;
    forever #(ADC_PERIOD_NS / 2.0) adc_clk = ~adc_clk;
  end

  // A held ring clock stops low, like the core clock
  bit ring_clock_hold = 1'b0;

  initial begin
    #3.7;
    forever begin
      #(ring_period_ns / 2.0);
      if (!(ring_clock_hold && !ring_clk))
        ring_clk = ~ring_clk;
    end
  end

  // The virus run pins the ring at its specified period once activity is
  // steady, because power is signed off at that period
  bit ring_period_pinned = 1'b0;

  task automatic set_ring_period(input real period_ns);
    @(posedge ring_clk);
    if (!ring_period_pinned)
      ring_period_ns = period_ns;
  endtask

  function automatic real cycles(input realtime span);
    return span / core_period_ns;
  endfunction

  // ==========================================================================
  // Design and bench components
  // ==========================================================================

  logic        core_rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        adc_iq;
  logic [11:0] adc_data;
  logic        ring_din;
  logic        ring_latch;
  logic        ring_dout;
  logic        synth_clk;
  logic [11:0] synth_word;
  logic        synth_load;
  logic        synth_key;
  logic        synth_tr;
  logic        synth_pa_en;
  logic        synth_lock;
  logic        test_mode = 1'b0;
  logic        scan_en   = 1'b0;
  logic [3:0]  scan_in   = 4'd0;
  logic [3:0]  scan_out;

  racon_top dut (
    .adc_clk     (adc_clk),
    .adc_iq      (adc_iq),
    .adc_data    (adc_data),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_din    (ring_din),
    .ring_latch  (ring_latch),
    .ring_dout   (ring_dout),
    .synth_clk   (synth_clk),
    .synth_word  (synth_word),
    .synth_load  (synth_load),
    .synth_key   (synth_key),
    .synth_tr    (synth_tr),
    .synth_pa_en (synth_pa_en),
    .synth_lock  (synth_lock),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  racon_adc_source adc (
    .adc_clk  (adc_clk),
    .adc_iq   (adc_iq),
    .adc_data (adc_data)
  );

  // In test mode the ring runs from core_clk, and so does the host
  logic host_clk;

  assign host_clk = test_mode ? core_clk : ring_clk;

  racon_ring_host ring (
    .ring_clk   (host_clk),
    .ring_rst_n (ring_rst_n),
    .ring_din   (ring_din),
    .ring_latch (ring_latch),
    .ring_dout  (ring_dout)
  );

  racon_synth_monitor synth (
    .synth_clk   (synth_clk),
    .synth_word  (synth_word),
    .synth_load  (synth_load),
    .synth_key   (synth_key),
    .synth_tr    (synth_tr),
    .synth_pa_en (synth_pa_en),
    .synth_lock  (synth_lock)
  );

  racon_case expected ();

  // ==========================================================================
  // Reporting
  // ==========================================================================

  // Four delay lines, hist_ram and state_ram on two ports, four memories on one
  localparam int MEMORY_PORTS = 2 * 6 + 4;

  string test_name;
  int    check_count = 0;
  bit    failed = 1'b0;

  // $finish ends the run at the end of the time step, so later lines of the
  // same step are kept quiet
  function automatic bit any_failed();
    return failed || ring.failed || synth.failed || expected.failed;
  endfunction

  // Names are padded by hand: a width on %s is outside the standard
  function automatic void pass(input string name, input string detail = "");
    string padded;
    if (any_failed())
      return;
    check_count++;
    padded = name;
    while (padded.len() < 34)
      padded = {padded, " "};
    $display("CHECK %s ok   %s", padded, detail);
  endfunction

  function automatic void fail(input string name, input string detail);
    if (any_failed())
      return;
    failed = 1'b1;
    $display("BENCH FAIL %s: %s at %.1f ns", name, detail, $realtime);
    $finish;
  endfunction

  function automatic void expect_equal(input string name, input logic [63:0] expected_value,
                                       input logic [63:0] actual);
    if (actual !== expected_value)
      fail(name, $sformatf("expected %0h actual %0h", expected_value, actual));
    pass(name, $sformatf("%0h", actual));
  endfunction

  function automatic void expect_true(input string name, input bit condition, input string detail);
    if (!condition)
      fail(name, detail);
    pass(name, detail);
  endfunction

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  real watchdog_ns = 2.0e6;

  initial begin
    #1.0;
    forever begin
      #(10000.0);
      if ($realtime > watchdog_ns)
        fail("watchdog", $sformatf("test %s still running after %.0f ns", test_name, watchdog_ns));
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  localparam real RESET_MIN_NS = 250.0;
  localparam real CLEAR_WAIT_NS = 3000.0;

  // Outputs of the synthesizer port are checked on every core edge in reset
  bit      core_reset_watch = 1'b0;
  realtime core_reset_start;

  always @(posedge core_clk) begin
    if (core_reset_watch && !core_rst_n && ($realtime - core_reset_start) > 2.0 * core_period_ns) begin
      if (synth_clk !== 1'b0 || {synth_word, synth_load, synth_key, synth_tr, synth_pa_en} !== 16'd0)
        fail("reset.synth_port", $sformatf("synth_clk %b outputs %h while core_rst_n is low", synth_clk,
                                           {synth_word, synth_load, synth_key, synth_tr, synth_pa_en}));
    end
  end

  // The design's assertions wait for the first core reset. Until then its
  // registers hold no defined state, and a four-state run would report every
  // assertion on unknown values from the first core edge.
  initial $assertoff(0, dut);

  task automatic assert_core_reset();
    core_rst_n       = 1'b0;
    $asserton(0, dut);
    core_reset_start = $realtime;
    core_reset_watch = 1'b1;
    synth.port_reset();
  endtask

  task automatic release_core_reset();
    core_rst_n       = 1'b1;
    core_reset_watch = 1'b0;
  endtask

  task automatic pulse_core_reset(input real length_ns);
    assert_core_reset();
    #(length_ns);
    release_core_reset();
  endtask

  task automatic pulse_ring_reset(input real length_ns);
    ring_rst_n = 1'b0;
    #(length_ns);
    ring_rst_n = 1'b1;
  endtask

  // +reset_min holds both pins low for the specified minimum and releases
  // them together
  bit power_up_reset_min = 1'b0;

  // Both resets start high and fall once every domain has clocked its reset
  // synchronizer out of reset. Each synchronized reset then falls as well, so
  // every register with an asynchronous reset sees an edge, even where the
  // simulator starts the synchronizer at 0.
  task automatic power_up();
    realtime release_time;
    #(4.0 * RING_PERIOD_NS + 1.0);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    assert_core_reset();
    if (power_up_reset_min) begin
      #(RESET_MIN_NS);
      ring_rst_n = 1'b1;
      release_core_reset();
    end else begin
      #(400.0);
      ring_rst_n = 1'b1;
      ring.idle(3);
    end
    set_ring_period(RING_FAST_NS);
    release_core_reset();
    release_time = $realtime;
    // At the pinned ring period a STATUS read takes longer than the clear,
    // so the pinned run leaves the clear's timing to the other runs
    if (!ring_period_pinned)
      watch_clear("power_up.clear", release_time);
    set_ring_period(RING_PERIOD_NS);
    if ($realtime < release_time + CLEAR_WAIT_NS)
      #(release_time + CLEAR_WAIT_NS - $realtime);
  endtask

  // ==========================================================================
  // Register helpers
  // ==========================================================================

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    ring.read_register(address, data);
  endtask

  task automatic write_configuration(input logic [31:0] values [CONFIG_COUNT]);
    for (int index = 0; index < CONFIG_COUNT; index++)
      ring.write_register(CONFIG_ADDRESS[index], values[index]);
  endtask

  task automatic read_status(output logic [31:0] status);
    ring.read_register(REG_STATUS, status);
  endtask

  // Polls STATUS until the bit takes the value, or fails after the timeout
  logic [31:0] waited_status;

  task automatic wait_status(input int bit_index, input logic value, input real timeout_ns,
                             input string name, output realtime seen);
    logic [31:0] status;
    realtime     limit;
    limit = $realtime + timeout_ns;
    forever begin
      read_status(status);
      if (status[bit_index] === value) begin
        seen          = ring.read_time;
        waited_status = status;
        return;
      end
      if ($realtime > limit)
        fail(name, $sformatf("STATUS bit %0d not %b after %.0f ns (STATUS %08h)", bit_index, value,
                             timeout_ns, status));
    end
  endtask

  // Back-to-back STATUS reads: each frame carries back the previous answer,
  // so a value is taken every 42 ring cycles
  localparam int STREAM_MAX = 64;

  logic [31:0] stream_value [STREAM_MAX];
  realtime     stream_time  [STREAM_MAX];

  task automatic status_stream(input int count);
    logic [40:0] answer;
    for (int index = 0; index <= count; index++) begin
      if (index < count)
        ring.frame(1'b0, REG_STATUS, 32'd0, answer);
      else
        ring.frame(1'b0, REG_ID, 32'd0, answer);
      if (index > 0)
        stream_value[index - 1] = answer[31:0];
      if (index < count)
        stream_time[index] = ring.latch_time;
    end
  endtask

  // From the core's release (no samples arriving) STATUS shows the core in
  // reset, then the memory clear and hold-off, and nothing else. At least
  // one value must be taken out of reset before the clear can have ended.
  localparam int CLEAR_CYCLES = 256;

  task automatic watch_clear(input string name, input realtime release_time);
    int      during_clear;
    bit      out_of_reset;
    realtime clear_end;
    clear_end    = release_time + (CLEAR_CYCLES - 30) * core_period_ns;
    during_clear = 0;
    out_of_reset = 1'b0;
    status_stream(10);
    for (int index = 0; index < 10; index++) begin
      logic [31:0] value;
      value = stream_value[index];
      if (value[STATUS_CORE_RESET] === 1'b1) begin
        if (out_of_reset || (value & ~32'h2) !== 32'h1)
          fail(name, $sformatf("STATUS %08h at %.1f ns, %.1f ns after the release", value,
                               stream_time[index], stream_time[index] - release_time));
      end else begin
        out_of_reset = 1'b1;
        if (value !== 32'h2)
          fail(name, $sformatf("STATUS %08h at %.1f ns, %.1f ns after the release, expected hold-off alone",
                               value, stream_time[index], stream_time[index] - release_time));
        if (stream_time[index] < clear_end)
          during_clear++;
      end
    end
    expect_true(name, during_clear > 0 && out_of_reset,
                $sformatf("hold-off shown %0d times within %0d core cycles of the release", during_clear,
                          CLEAR_CYCLES - 30));
  endtask

  // STATUS is read back to back until bist_done shows and for eight reads
  // more. From the end of the test the clear runs, so every read with
  // bist_done set must show hold-off and no BIST running, and at least two
  // of them must be taken while the clear can still be in progress.
  task automatic watch_bist_end(input string name, input real timeout_ns, input bit stop_samples,
                                output realtime done_time);
    logic [40:0] answer;
    realtime     taken;
    realtime     limit;
    int          after;
    int          during;
    limit  = $realtime + timeout_ns;
    after  = -1;
    during = 0;
    ring.frame(1'b0, REG_STATUS, 32'd0, answer);
    taken = ring.latch_time;
    while (after < 8) begin
      logic [31:0] value;
      ring.frame(1'b0, REG_STATUS, 32'd0, answer);
      value = answer[31:0];
      if (value[STATUS_BIST_DONE] === 1'b1) begin
        if (after < 0) begin
          after         = 0;
          done_time     = taken;
          waited_status = value;
          if (stop_samples)
            fork
              adc.stop();
            join_none
        end
        if (value[STATUS_BIST_BUSY] !== 1'b0 || value[STATUS_HOLDOFF] !== 1'b1)
          fail(name, $sformatf("STATUS %08h at %.1f ns, %.1f ns after bist_done first showed", value,
                               taken, taken - done_time));
        if (taken - done_time < (CLEAR_CYCLES - 30) * core_period_ns - 600.0)
          during++;
        after++;
      end else if (value[STATUS_BIST_BUSY] !== 1'b1) begin
        fail(name, $sformatf("STATUS %08h at %.1f ns shows neither bist_busy nor bist_done", value, taken));
      end
      if ($realtime > limit)
        fail(name, $sformatf("bist_done not shown after %.0f ns (STATUS %08h)", timeout_ns, value));
      taken = ring.latch_time;
    end
    // At the pinned ring period one STATUS read (2.1 us) outlasts the clear
    // (1.8 us), so only one read can fall inside it
    expect_true(name, during >= (ring_period_pinned ? 1 : 2),
                $sformatf("hold-off shown in %0d reads early in the clear", during));
  endtask

  task automatic clear_sticky();
    ring.write_register(REG_STICKY_CLEAR, STATUS_STICKY);
  endtask

  task automatic expect_sticky(input string name, input logic [31:0] expected_bits);
    logic [31:0] status;
    read_status(status);
    expect_equal(name, expected_bits, status & STATUS_STICKY);
  endtask

  task automatic read_log_status(output int count, output int address);
    logic [31:0] value;
    read_register(REG_LOG_STATUS, value);
    count   = value[31:8];
    address = value[7:0];
  endtask

  // ==========================================================================
  // Case set-up and playback
  // ==========================================================================

  logic [31:0] case_config [CONFIG_COUNT];
  int          case_log_count;
  int          case_log_address;
  int          case_load_base;

  function automatic void set_config(input logic [7:0] address, input logic [31:0] value);
    for (int index = 0; index < CONFIG_COUNT; index++)
      if (CONFIG_ADDRESS[index] == address)
        case_config[index] = value;
  endfunction

  function automatic logic [31:0] get_config(input logic [7:0] address);
    for (int index = 0; index < CONFIG_COUNT; index++)
      if (CONFIG_ADDRESS[index] == address)
        return case_config[index];
    return 32'd0;
  endfunction

  task automatic load_case(input string name);
    expected.load(name, adc.samples);
    for (int index = 0; index < CONFIG_COUNT; index++)
      case_config[index] = expected.config_value[index];
  endtask

  task automatic apply_case_config();
    write_configuration(case_config);
    synth.lock_blank_cycles = get_config(REG_LOCK_BLANK) & 32'hFF;
  endtask

  // The log and port positions are taken first, so results are checked
  // relative to them
  task automatic start_case(input bit noise_after);
    read_log_status(case_log_count, case_log_address);
    case_load_base       = synth.load_count;
    adc.noise_after_play = noise_after;
    adc.start(adc.MODE_PLAY, expected.sample_count);
  endtask

  task automatic finish_case(input real settle_ns);
    adc.wait_sent(expected.sample_count);
    if (adc.noise_after_play)
      adc.stop();
    adc.wait_done();
    #(settle_ns);
  endtask

  function automatic realtime frame_end_time(input int frame);
    return adc.sample_q_time(frame * 16 + 15);
  endfunction

  // ==========================================================================
  // Result checks against the model
  // ==========================================================================

  logic [63:0] log_image [256];

  task automatic check_descriptors(input string name);
    int   count;
    int   address;
    int   logged;
    read_log_status(count, address);
    logged = count - case_log_count;
    expect_equal({name, ".log_count"}, expected.descriptor_count, logged);
    expect_equal({name, ".log_address"}, (case_log_address + logged) % 256, address);
    if (logged == 0)
      return;
    if (logged > 256)
      fail({name, ".log"}, "more descriptors than the log holds");

    ring.memory_read_block(MEM_LOG, case_log_address[7:0], logged, log_image);

    for (int index = 0; index < logged; index++) begin
      logic [63:0] want;
      logic [63:0] mask;
      logic [63:0] got;
      want        = expected.descriptor_value[index];
      want[63:56] = want[63:56] + case_log_count[7:0];
      mask        = expected.descriptor_mask[index];
      got         = log_image[(case_log_address + index) % 256];
      if (((got ^ want) & mask) !== 64'd0)
        fail($sformatf("%s.descriptor[%0d]", name, index),
             $sformatf("frame %0d expected %s actual %s mask %016h", expected.descriptor_frame[index],
                       descriptor_text(want), descriptor_text(got), mask));
      pass($sformatf("%s.descriptor[%0d]", name, index), descriptor_text(got));
    end
  endtask

  // Every exact retune must appear as a load, in order and with its word.
  // Loads after the model's keyer became inexact are not judged.
  task automatic check_retunes(input string name, input real bound_tune_cycles,
                               input real bound_other_cycles);
    int loads;
    loads = synth.load_count - case_load_base;
    for (int index = 0; index < expected.retune_count; index++) begin
      int      load_index;
      realtime crossing;
      real     latency;
      real     bound;
      load_index = case_load_base + index;
      if (index >= loads)
        fail($sformatf("%s.retune[%0d]", name, index),
             $sformatf("expected a load of %03h (%s, frame %0d, bin %0d, frac %0d), only %0d loads seen",
                       expected.retune_word[index], expected.retune_kind[index],
                       expected.retune_frame[index], expected.retune_bin[index],
                       expected.retune_frac[index], loads));
      crossing = frame_end_time(expected.retune_frame[index]);
      latency  = cycles(synth.load_time[load_index] - crossing);
      bound    = (expected.retune_kind[index] == "tune") ? bound_tune_cycles : bound_other_cycles;
      if (synth.load_word[load_index] !== expected.retune_word[index])
        fail($sformatf("%s.retune[%0d]", name, index),
             $sformatf("%s at frame %0d: expected word %03h (bin %0d frac %0d) actual %03h",
                       expected.retune_kind[index], expected.retune_frame[index],
                       expected.retune_word[index], expected.retune_bin[index],
                       expected.retune_frac[index], synth.load_word[load_index]));
      if (latency <= 0.0 || latency > bound)
        fail($sformatf("%s.retune[%0d]", name, index),
             $sformatf("%s of %03h at %.1f core cycles after frame %0d ends, bound %.0f",
                       expected.retune_kind[index], expected.retune_word[index], latency,
                       expected.retune_frame[index], bound));
      pass($sformatf("%s.retune[%0d]", name, index),
           $sformatf("%s frame %0d bin %0d frac %0d word %03h after %.1f cycles",
                     expected.retune_kind[index], expected.retune_frame[index],
                     expected.retune_bin[index], expected.retune_frac[index],
                     expected.retune_word[index], latency));
    end

    for (int index = expected.retune_count; index < loads; index++) begin
      realtime inexact_from;
      inexact_from = (expected.exact_until_frame < expected.frame_count)
                   ? frame_end_time(expected.exact_until_frame - 1) : 1.0e18;
      if (synth.load_time[case_load_base + index] < inexact_from)
        fail($sformatf("%s.retune[%0d]", name, index),
             $sformatf("unexpected load of %03h", synth.load_word[case_load_base + index]));
    end
    pass({name, ".retune_count"}, $sformatf("%0d loads, %0d judged", loads, expected.retune_count));
  endtask

  task automatic check_frame_count(input string name, input int frames);
    logic [31:0] value;
    read_register(REG_FRAME_COUNT, value);
    expect_equal(name, frames, value[23:0]);
  endtask

  // Plays the loaded case from a cleared core and checks every result
  task automatic run_case(input string name, input real bound_tune_cycles, input real bound_other_cycles);
    start_case(1'b0);
    finish_case(4000.0);
    check_retunes(name, bound_tune_cycles, bound_other_cycles);
    check_descriptors(name);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // ==========================================================================
  // Test ring: registers, status, sticky bits and memory windows
  // ==========================================================================

  task automatic check_config_values(input string name, input logic [31:0] values [CONFIG_COUNT]);
    logic [31:0] value;
    for (int index = 0; index < CONFIG_COUNT; index++) begin
      read_register(CONFIG_ADDRESS[index], value);
      expect_equal($sformatf("%s[%02h]", name, CONFIG_ADDRESS[index]), values[index], value);
    end
  endtask

  task automatic check_window_block(input string name, input int select, input logic [7:0] start,
                                    input int count, input logic [63:0] seed);
    logic [63:0] written [256];
    logic [63:0] readback [256];
    logic [31:0] address;
    for (int index = 0; index < count; index++)
      written[(int'(start) + index) % 256] = {seed[63:32] ^ (32'h0101_0101 * index), seed[31:0] + index * 32'h0102_0408};
    ring.memory_write_block(select, start, count, written);
    read_register(REG_MEM_ADDRESS, address);
    expect_equal({name, ".address_increment"}, (int'(start) + count) % 256, address);
    ring.memory_read_block(select, start, count, readback);
    read_register(REG_MEM_ADDRESS, address);
    expect_equal({name, ".address_after_reads"}, (int'(start) + count) % 256, address);
    for (int index = 0; index < count; index++) begin
      int slot;
      slot = (int'(start) + index) % 256;
      if (readback[slot] !== (written[slot] & mem_mask(select)))
        fail($sformatf("%s[%02h]", name, slot), $sformatf("wrote %016h expected %016h read %016h",
             written[slot], written[slot] & mem_mask(select), readback[slot]));
    end
    pass(name, $sformatf("%0d words from %02h, cut to %0d bits", count, start, MEM_BITS[select]));
  endtask

  // The clock stops four samples into a frame and the samples stop before it
  // runs again, so the FIFO fills without completing a frame early. Frames
  // start at sample 0 here, since every earlier stream was whole frames or
  // was followed by a clear.
  task automatic provoke_overflow();
    adc.start(adc.MODE_NOISE, 0);
    adc.wait_sent(16 * 2 + 4);
    core_clock_hold = 1'b1;
    #(600.0);
    adc.stop();
    core_clock_hold = 1'b0;
    #(1000.0);
  endtask

  task automatic test_ring();
    logic [31:0] value;
    logic [31:0] status;
    logic [63:0] word;
    logic [63:0] log_word;
    logic [31:0] pattern [CONFIG_COUNT];
    realtime     seen;

    watchdog_ns = 4.0e6;
    power_up();

    // Identification and reset values
    read_register(REG_ID, value);
    expect_equal("ring.id", ID_VALUE, value);
    check_config_values("ring.reset_value", CONFIG_RESET);
    read_register(REG_BIST_RESULT, value);
    expect_equal("ring.reset_value.bist_result", 0, value);
    read_register(REG_LOG_STATUS, value);
    expect_equal("ring.reset_value.log_status", 0, value);
    read_register(REG_FRAME_COUNT, value);
    expect_equal("ring.reset_value.frame_count", 0, value);
    for (int address = REG_MEM_SELECT; address <= REG_MEM_RDATA_HI; address++) begin
      // MEM_RDATA has no reset value and is undefined until the first read
      if (address == REG_MEM_READ || address == REG_MEM_RDATA_LO || address == REG_MEM_RDATA_HI)
        continue;
      read_register(address, value);
      expect_equal($sformatf("ring.reset_value[%02h]", address), 0, value);
    end

    // No frame has arrived yet, so the hold-off lasts
    read_status(status);
    expect_equal("ring.status_idle", 32'h0000_0002, status);

    // Frames are counted, and the hold-off ends after exactly fifteen
    adc.start(adc.MODE_NOISE, 16 * 14);
    adc.wait_done();
    #(2000.0);
    read_status(status);
    expect_equal("ring.status_holdoff_14", 32'h0000_0002, status);
    read_register(REG_FRAME_COUNT, value);
    expect_equal("ring.frame_count_14", 14, value);
    adc.start(adc.MODE_NOISE, 16);
    adc.wait_done();
    #(2000.0);
    read_status(status);
    expect_equal("ring.status_holdoff_15", 32'h0000_0000, status);
    adc.start(adc.MODE_NOISE, 16 * 5);
    adc.wait_done();
    #(2000.0);
    read_status(status);
    expect_equal("ring.status_after_holdoff", 32'h0000_0000, status);
    read_register(REG_FRAME_COUNT, value);
    expect_equal("ring.frame_count", 20, value);

    // Configuration registers, and the value carried back by a write frame
    for (int index = 0; index < CONFIG_COUNT; index++) begin
      logic [31:0] readback;
      pattern[index] = 32'hA5A5_A5A5 & CONFIG_FIELDS[index];
      ring.write_read_register(CONFIG_ADDRESS[index], pattern[index], readback);
      expect_equal($sformatf("ring.write_answer[%02h]", CONFIG_ADDRESS[index]), pattern[index], readback);
    end
    check_config_values("ring.readback_a", pattern);
    for (int index = 0; index < CONFIG_COUNT; index++) begin
      pattern[index] = 32'h5A5A_5A5A & CONFIG_FIELDS[index];
      ring.write_register(CONFIG_ADDRESS[index], pattern[index]);
    end
    check_config_values("ring.readback_b", pattern);
    write_configuration(CONFIG_RESET);
    check_config_values("ring.restored", CONFIG_RESET);

    // Unused addresses read 0 and ignore writes; read-only ones ignore writes
    foreach (UNUSED_ADDRESSES[index]) begin
      ring.write_register(UNUSED_ADDRESSES[index], 32'hFFFF_FFFF);
      read_register(UNUSED_ADDRESSES[index], value);
      expect_equal($sformatf("ring.unused[%02h]", UNUSED_ADDRESSES[index]), 0, value);
    end
    ring.write_register(REG_ID, 32'd0);
    read_register(REG_ID, value);
    expect_equal("ring.id_read_only", ID_VALUE, value);
    ring.write_register(REG_FRAME_COUNT, 32'h00FF_FFFF);
    read_register(REG_FRAME_COUNT, value);
    expect_equal("ring.frame_count_read_only", 20, value);
    check_config_values("ring.unchanged", CONFIG_RESET);

    // Window registers
    ring.write_register(REG_MEM_SELECT, MEM_CODE);
    ring.write_register(REG_MEM_ADDRESS, 32'h0000_0077);
    ring.write_register(REG_MEM_WDATA_LO, 32'h1234_5678);
    read_register(REG_MEM_SELECT, value);
    expect_equal("ring.mem_select", MEM_CODE, value);
    read_register(REG_MEM_ADDRESS, value);
    expect_equal("ring.mem_address", 32'h77, value);
    read_register(REG_MEM_WDATA_LO, value);
    expect_equal("ring.mem_wdata_lo", 32'h1234_5678, value);

    // WDATA_HI keeps its value through writes to the other window registers
    ring.write_register(REG_MEM_WDATA_HI, 32'h0000_C0DE);
    ring.write_register(REG_MEM_SELECT, MEM_CODE);
    ring.write_register(REG_MEM_WDATA_LO, 32'h9ABC_DEF0);
    read_register(REG_MEM_WDATA_HI, value);
    expect_equal("ring.mem_wdata_hi", 32'h0000_C0DE, value);
    read_register(REG_MEM_ADDRESS, value);
    expect_equal("ring.mem_address_after_write", 32'h78, value);
    ring.memory_read(MEM_CODE, 8'h77, word);
    expect_equal("ring.code_ram_cut", 64'h5678, word);
    read_register(REG_MEM_WDATA_HI, value);
    expect_equal("ring.mem_wdata_hi_kept", 32'h0000_C0DE, value);

    // Memory windows, with widths, wrap-around and auto-increment
    check_window_block("ring.coef_ram", MEM_COEF, 8'h30, 16, 64'hC0EF_0000_F00D_0000);
    check_window_block("ring.cal_ram", MEM_CAL, 8'hFC, 8, 64'hDEAD_BEEF_CA11_0000);
    check_window_block("ring.code_ram", MEM_CODE, 8'h10, 8, 64'h0BAD_0000_7E57_8000);
    ring.memory_read(MEM_CAL, 8'hFD, word);
    expect_equal("ring.cal_ram.zero_extended", 64'd0, word[63:32]);

    // A request is done before the next frame executes
    ring.write_register(REG_MEM_READ, 32'd0);
    read_status(status);
    expect_equal("ring.read_done_in_a_frame", 0, status[STATUS_MEM_BUSY]);
    ring.write_register(REG_MEM_WDATA_HI, 32'd0);
    read_status(status);
    expect_equal("ring.write_done_in_a_frame", 0, status[STATUS_MEM_BUSY]);

    // log_ram keeps its word when the ring writes it. No descriptor has been
    // logged yet, so the word is unknown in a four-state run. A fixed pattern
    // is written then, because the complement of an unknown word is unknown
    // too and a write that got through would not show.
    ring.memory_read(MEM_LOG, 8'h05, log_word);
    ring.memory_write(MEM_LOG, 8'h05, $isunknown(log_word) ? 64'hA5A5_0FF0_5A5A_F00F : ~log_word);
    ring.memory_read(MEM_LOG, 8'h05, word);
    expect_equal("ring.log_ram.read_only", log_word, word);
    expect_sticky("ring.windows_sticky", 32'd0);

    // capture_overflow: a held core clock lets the FIFO fill
    provoke_overflow();
    read_status(status);
    expect_equal("ring.capture_overflow", 32'h40, status & STATUS_STICKY);
    ring.write_register(REG_STICKY_CLEAR, 32'h0000_001F);
    read_status(status);
    expect_equal("ring.sticky_clear_level_bits", 32'h40, status & STATUS_STICKY);
    ring.write_register(REG_STICKY_CLEAR, 32'h0000_0040);
    read_status(status);
    expect_equal("ring.sticky_clear_overflow", 32'h0, status);

    // mem_refused: requests and BIST are refused while the core is in reset
    assert_core_reset();
    repeat (4) @(posedge ring_clk);
    read_status(status);
    expect_equal("ring.status_core_reset", 32'h1, status & 32'h1D);
    ring.write_register(REG_MEM_READ, 32'd0);
    ring.write_register(REG_BIST_CONTROL, 32'd1);
    read_status(status);
    expect_equal("ring.mem_refused", 32'h81, status & 32'h9D);
    release_core_reset();
    #(CLEAR_WAIT_NS);
    read_status(status);
    expect_equal("ring.mem_refused_held", 32'h82, status & 32'h1FF);
    read_register(REG_FRAME_COUNT, value);
    expect_equal("ring.frame_count_after_reset", 0, value);
    ring.write_register(REG_STICKY_CLEAR, 32'h0000_0080);
    read_status(status);
    expect_equal("ring.sticky_clear_refused", 32'h2, status & 32'h1FF);

    // mem_busy and mem_overrun: a request waits while BIST runs
    ring.write_register(REG_BIST_CONTROL, 32'd1);
    ring.write_register(REG_MEM_SELECT, MEM_CAL);
    ring.write_register(REG_MEM_READ, 32'd0);
    read_status(status);
    expect_equal("ring.bist_busy_mem_busy", 32'h14, status & 32'h11C);
    ring.write_register(REG_MEM_READ, 32'd0);
    read_status(status);
    expect_equal("ring.mem_overrun", 32'h114, status & 32'h11C);
    set_ring_period(RING_FAST_NS);
    watch_bist_end("ring.bist_end", 40000.0, 1'b0, seen);
    set_ring_period(RING_PERIOD_NS);
    expect_equal("ring.bist_done_clear", 32'h10A, waited_status & 32'h10E);
    read_status(status);
    expect_equal("ring.bist_finished", 32'h10A, status & 32'h11E);
    read_register(REG_BIST_RESULT, value);
    expect_equal("ring.bist_result", 0, value);
    ring.write_register(REG_STICKY_CLEAR, 32'hFFFF_FFFF);
    read_status(status);
    expect_equal("ring.sticky_clear_all", 32'h0A, status & 32'h1FF);

    // A ring reset returns the configuration and the sticky bits to reset
    ring.write_register(REG_CONTROL, 32'h2);
    ring.write_register(REG_FLOOR_K, 32'h7);
    provoke_overflow();
    read_status(status);
    expect_equal("ring.capture_overflow_again", 32'h40, status & STATUS_STICKY);
    ring.idle(2);
    pulse_ring_reset(RESET_MIN_NS);
    ring.idle(4);
    check_config_values("ring.after_ring_reset", CONFIG_RESET);
    read_status(status);
    expect_equal("ring.sticky_after_ring_reset", 32'h0, status & STATUS_STICKY);

    pass("ring.frame_format", $sformatf("%0d frames, every answer header matched its frame", ring.frame_count));
    expect_true("ring.period", ring_period_ns == RING_PERIOD_NS, $sformatf("ring_clk %.1f ns", ring_period_ns));

    check_ring_release("ring.release");
    set_ring_period(RING_FAST_NS);
    check_ring_release("ring.release_fast");
    set_ring_period(RING_PERIOD_NS);
    check_test_mode();
  endtask

  // ==========================================================================
  // Ring release and test mode
  // ==========================================================================

  // The ring shift register takes ring_din from the third rising edge after
  // ring_rst_n rises. Streams start on the first edge, so the first two bits
  // are lost and the latch executes what the last bits built.
  task automatic ring_release(input logic [63:0] bits, input int length);
    ring.idle(2);
    ring_rst_n = 1'b0;
    #(RESET_MIN_NS);
    @(posedge ring_clk);
    #(1.0);
    ring_rst_n = 1'b1;
    ring.raw_frame(bits, length);
  endtask

  task automatic check_ring_release(input string name);
    logic [40:0] answer;
    logic [31:0] value;

    // A write to 0x80 that loses its write bit and the top address bit reads ID
    ring_release({23'd0, 1'b1, 8'h80, 32'hA5C3_0F96}, 41);
    ring.frame(1'b0, REG_ID, 32'd0, answer);
    expect_equal({name, ".first_edge"}, {1'b0, REG_ID, ID_VALUE}, answer);

    // With one bit more, the frame lands as a read of CONTROL, not as a write
    ring_release({22'd0, 2'b11, REG_CONTROL, 32'h0000_0005}, 42);
    ring.frame(1'b0, REG_ID, 32'd0, answer);
    expect_equal({name, ".second_edge"}, {1'b0, REG_CONTROL, 32'd0}, answer);
    read_register(REG_CONTROL, value);
    expect_equal({name, ".no_write"}, 32'd0, value);
  endtask

  // With test_mode high every domain, the ring included, runs from core_clk
  // and takes its reset from core_rst_n. The ring clock is stopped and the
  // host shifts on core_clk. The synthesizer port runs at the core rate
  // here, so its monitor rests until the next reset.
  task automatic check_test_mode();
    logic [31:0] value;
    logic [31:0] status;
    logic [63:0] word;

    ring.write_register(REG_FLOOR_K, 32'h33);
    ring.idle(2);
    synth.armed     = 1'b0;
    core_rst_n      = 1'b0;
    ring_clock_hold = 1'b1;
    #(RESET_MIN_NS);
    test_mode = 1'b1;
    #(RESET_MIN_NS);
    core_rst_n = 1'b1;
    ring.idle(8);

    read_register(REG_ID, value);
    expect_equal("test_mode.id", ID_VALUE, value);
    check_config_values("test_mode.reset_value", CONFIG_RESET);
    ring.write_register(REG_FLOOR_K, 32'h5A);
    ring.write_register(REG_CONTROL, 32'h6);
    read_register(REG_FLOOR_K, value);
    expect_equal("test_mode.floor_k", 32'h5A, value);
    read_register(REG_CONTROL, value);
    expect_equal("test_mode.control", 32'h6, value);
    ring.memory_write(MEM_CAL, 8'h3C, 64'h0000_0000_1234_5678);
    ring.memory_read(MEM_CAL, 8'h3C, word);
    expect_equal("test_mode.cal_ram", 64'h1234_5678, word);
    read_status(status);
    expect_equal("test_mode.status", 32'h2, status);
    expect_true("test_mode.ring_clock", ring_clk === 1'b0, "ring_clk held low throughout");
  endtask

  // ==========================================================================
  // Case preparation
  // ==========================================================================

  // Images already in the chip are not sent again; BIST invalidates them
  logic [63:0] chip_coef [256];
  logic [63:0] chip_cal  [256];
  logic [63:0] chip_code [256];
  bit          chip_images_valid = 1'b0;

  task automatic load_case_memories();
    real saved_period;
    bit  same_coef;
    bit  same_cal;
    bit  same_code;
    same_coef = chip_images_valid;
    same_cal  = chip_images_valid;
    same_code = chip_images_valid;
    for (int index = 0; index < 256; index++) begin
      if (chip_coef[index] !== expected.coef_image[index]) same_coef = 1'b0;
      if (chip_cal[index]  !== expected.cal_image[index])  same_cal  = 1'b0;
      if (chip_code[index] !== expected.code_image[index]) same_code = 1'b0;
    end
    saved_period = ring_period_ns;
    set_ring_period(RING_FAST_NS);
    if (ring_period_pinned) begin
      load_used_memories();
    end else begin
      if (!same_coef)
        ring.memory_write_block(MEM_COEF, 8'd0, 64, expected.coef_image);
      if (!same_cal)
        ring.memory_write_block(MEM_CAL, 8'd0, 256, expected.cal_image);
      if (!same_code)
        ring.memory_write_block(MEM_CODE, 8'd0, expected.code_length, expected.code_image);
    end
    expect_sticky("memories.loaded", 32'd0);
    set_ring_period(saved_period);
    for (int index = 0; index < 256; index++) begin
      chip_coef[index] = expected.coef_image[index];
      chip_cal[index]  = expected.cal_image[index];
      chip_code[index] = expected.code_image[index];
    end
    chip_images_valid = !ring_period_pinned;
  endtask

  // At the ring's specified period a full load takes over a millisecond, so
  // the pinned run writes only coefficient bank 0 and the calibration words
  // that the model looks up
  // Word of cal_ram that the reset test reads back after both resets. The
  // pinned load leaves most words unwritten, so it reads a used one there.
  logic [7:0] cal_kept_address = 8'hA5;

  task automatic load_used_memories();
    bit used [256];
    int address;
    ring.memory_write_block(MEM_COEF, 8'd0, 32, expected.coef_image);
    for (int index = 0; index < 256; index++)
      used[index] = 1'b0;
    for (int index = 0; index < expected.descriptor_count; index++)
      used[expected.descriptor_value[index][19:12]] = 1'b1;
    for (int index = 0; index < expected.retune_count; index++)
      used[{expected.retune_bin[index][4:0], expected.retune_frac[index][2:0]}] = 1'b1;
    for (int index = 0; index < 256; index++)
      if (used[index]) begin
        address = index;
        ring.memory_write(MEM_CAL, address[7:0], expected.cal_image[index]);
        cal_kept_address = address[7:0];
      end
    ring.memory_write_block(MEM_CODE, 8'd0, expected.code_length, expected.code_image);
  endtask

  // Configuration reaches the core at once while no frame is in flight
  task automatic configure_case();
    real saved_period;
    saved_period = ring_period_ns;
    set_ring_period(RING_FAST_NS);
    apply_case_config();
    set_ring_period(saved_period);
    #(1000.0);
  endtask

  task automatic prepare_case(input string name);
    load_case(name);
    synth.set_lock_mode(synth.LOCK_HIGH);
    power_up();
    load_case_memories();
    configure_case();
  endtask

  // A core reset restarts the frame, history and log counters for the next case
  task automatic next_case(input string name);
    load_case(name);
    pulse_core_reset(RESET_MIN_NS);
    #(CLEAR_WAIT_NS);
    load_case_memories();
    configure_case();
  endtask

  // ==========================================================================
  // Reply checks
  // ==========================================================================

  // The key must follow the code elements from CODE_START, and key, PA and
  // T/R must fall in that order at the end of the reply
  task automatic check_reply(input string name, input int pa_index, input int key_edge_first,
                             input int tr_fall_index);
    int      element;
    int      address;
    int      key_edge;
    logic    level;
    real     span;
    real     error;
    realtime segment_start;
    realtime elements_end;
    realtime pa_fall;
    realtime tr_fall;

    if (synth.pa_rise_count <= pa_index || synth.pa_fall_count <= pa_index
        || synth.tr_fall_count <= tr_fall_index)
      fail({name, ".reply"}, "no complete reply");
    address       = get_config(REG_CODE_START) & 32'hFF;
    segment_start = synth.pa_rise_time[pa_index];
    key_edge          = key_edge_first;
    level         = 1'b0;
    span          = 0.0;
    for (element = 0; element < 256; element++) begin
      logic [15:0] code;
      int          units;
      code  = chip_code[(address + element) % 256][15:0];
      units = (code[13:0] == 14'd0) ? 1 : int'(code[13:0]);
      if (code[15] != level) begin
        if (key_edge >= synth.key_edge_count || synth.key_edge_level[key_edge] !== code[15])
          fail({name, ".reply_key"}, $sformatf("no key edge to %b for code element %0d", code[15], element));
        error = cycles(synth.key_edge_time[key_edge] - segment_start) - span;
        if (error > 4.0 || error < -4.0)
          fail({name, ".reply_key"}, $sformatf("key edge of element %0d is %.1f cycles off the code",
                                               element, error));
        segment_start = synth.key_edge_time[key_edge];
        span          = 0.0;
        level         = code[15];
        key_edge++;
      end
      span += units * 16.0;
      if (code[14])
        break;
    end
    if (element == 256)
      fail({name, ".reply_key"}, "the code has no last element");

    elements_end = segment_start + span * core_period_ns;
    if (level == 1'b1) begin
      if (key_edge >= synth.key_edge_count || synth.key_edge_level[key_edge] !== 1'b0)
        fail({name, ".reply_key"}, "key did not fall after the last element");
      error = cycles(synth.key_edge_time[key_edge] - elements_end);
      if (error > 4.0 || error < -4.0)
        fail({name, ".reply_key"}, $sformatf("last key segment is %.1f cycles off the code", error));
      elements_end = synth.key_edge_time[key_edge];
    end
    pa_fall = synth.pa_fall_time[pa_index];
    tr_fall = synth.tr_fall_time[tr_fall_index];
    if (cycles(pa_fall - elements_end) < -4.0 || cycles(pa_fall - elements_end) > 6.0
        || tr_fall < pa_fall || cycles(tr_fall - pa_fall) > 4.0)
      fail({name, ".reply_end"}, $sformatf("elements end at %.1f ns, PA falls at %.1f, T/R at %.1f",
                                           elements_end, pa_fall, tr_fall));
    pass({name, ".reply"}, $sformatf("%0d code elements keyed, then key, PA and T/R fell in order",
                                     element + 1));
  endtask

  // ==========================================================================
  // Tests sweep, latency, strong, spike, twoend and floor
  // ==========================================================================

  localparam real BOUND_TUNE_CYCLES    = 160.0;
  localparam real BOUND_CONTEND_CYCLES = 208.0;
  localparam real BOUND_OTHER_CYCLES   = 288.0;

  // Samples come with irregular gaps, so frames arrive at uneven intervals
  task automatic test_sweep();
    watchdog_ns = 2.0e6;
    prepare_case("chip/all_bins");
    adc.gaps = 1'b1;
    run_case("sweep", BOUND_CONTEND_CYCLES, BOUND_OTHER_CYCLES);
    check_frame_count("sweep.frame_count", expected.frame_count);
    expect_equal("sweep.no_load", 0, synth.load_count);
  endtask

  task automatic test_latency();
    real latency;
    int  pa_index;
    int  key_index;
    int  tr_index;
    watchdog_ns = 1.0e6;
    prepare_case("chip/latency");
    pa_index  = synth.pa_rise_count;
    key_index = synth.key_edge_count;
    tr_index  = synth.tr_fall_count;
    run_case("latency", BOUND_TUNE_CYCLES, BOUND_OTHER_CYCLES);
    latency = cycles(synth.load_time[case_load_base] - frame_end_time(expected.retune_frame[0]));
    $display("FIGURE retune_latency_cycles %.1f", latency);
    expect_true("latency.bound", latency <= BOUND_TUNE_CYCLES,
                $sformatf("%.1f core cycles from the Q word of sample %0d to the load, limit 160",
                          latency, expected.retune_frame[0] * 16 + 15));
    expect_equal("latency.replies", 1, synth.pa_rise_count - pa_index);
    check_reply("latency", pa_index, key_index, tr_index);
  endtask

  task automatic test_strong();
    watchdog_ns = 1.5e6;
    prepare_case("chip/strong_tones");
    run_case("strong", BOUND_CONTEND_CYCLES, BOUND_OTHER_CYCLES);
    check_frame_count("strong.frame_count", expected.frame_count);
  endtask

  task automatic test_spike();
    watchdog_ns = 2.0e6;
    prepare_case("chip/spike_stronger");
    run_case("spike.spike_stronger", BOUND_CONTEND_CYCLES, BOUND_OTHER_CYCLES);
    next_case("chip/pulse_stronger");
    run_case("spike.pulse_stronger", BOUND_CONTEND_CYCLES, BOUND_OTHER_CYCLES);
    next_case("chip/spike_offset");
    run_case("spike.spike_offset", BOUND_CONTEND_CYCLES, BOUND_OTHER_CYCLES);
  endtask

  // The ring rewrites every memory that detection reads with the words it
  // already holds, so filter reads, lookups and code reads meet ring writes
  // throughout the case. The results must not change. The calibration words
  // rewritten are those around each logged bin.
  bit traffic_stop;
  bit traffic_done;

  task automatic test_twoend();
    watchdog_ns = 1.0e6;
    prepare_case("chip/same_end");
    set_ring_period(RING_FAST_NS);
    traffic_stop = 1'b0;
    traffic_done = 1'b0;
    start_case(1'b0);
    fork
      begin
        int round;
        round = 0;
        while (!traffic_stop) begin
          descriptor_t logged;
          logged = descriptor_t'(expected.descriptor_value[round % expected.descriptor_count]);
          ring.memory_write_block(MEM_COEF, 8'((round * 4) % 32), 4, chip_coef);
          ring.memory_write_block(MEM_CAL, 8'((int'(logged.bin) - 1) * 8), 24, chip_cal);
          ring.memory_write_block(MEM_CODE, 8'd0, expected.code_length, chip_code);
          round++;
        end
        traffic_done = 1'b1;
      end
    join_none
    finish_case(4000.0);
    traffic_stop = 1'b1;
    wait (traffic_done);
    check_retunes("twoend", BOUND_CONTEND_CYCLES, BOUND_OTHER_CYCLES);
    check_descriptors("twoend");
    expect_sticky("twoend.sticky", 32'd0);
  endtask

  // The reply also runs with a start delay and from a moved, longer code,
  // which leave the single interrogation of this case as the model has it
  localparam int FLOOR_START_DELAY = 32;
  localparam int FLOOR_CODE_START  = 8'h40;

  task automatic test_floor();
    logic [63:0] moved [256];
    realtime     accepted;
    real         delay;
    int          pa_index;
    int          key_index;
    int          tr_index;

    watchdog_ns = 1.0e6;
    load_case("chip/true_width");
    synth.set_lock_mode(synth.LOCK_HIGH);
    power_up();
    load_case_memories();
    // Durations differ from the copy at address 0, so the start address shows
    for (int index = 0; index < 256; index++) begin
      moved[index] = chip_code[(index + 256 - FLOOR_CODE_START) % 256];
      moved[index][13:0] = moved[index][13:0] + 14'd7;
    end
    set_ring_period(RING_FAST_NS);
    ring.memory_write_block(MEM_CODE, FLOOR_CODE_START, expected.code_length, moved);
    set_ring_period(RING_PERIOD_NS);
    for (int index = 0; index < expected.code_length; index++)
      chip_code[FLOOR_CODE_START + index] = moved[FLOOR_CODE_START + index];
    set_config(REG_START_DELAY, FLOOR_START_DELAY);
    set_config(REG_CODE_START, FLOOR_CODE_START);
    configure_case();

    pa_index  = synth.pa_rise_count;
    key_index = synth.key_edge_count;
    tr_index  = synth.tr_rise_count;
    run_case("floor", BOUND_CONTEND_CYCLES, BOUND_OTHER_CYCLES);

    // T/R waits for the start delay after the frame that accepts the pulse
    accepted = frame_end_time(expected.descriptor_frame[0]);
    delay    = cycles(synth.tr_rise_time[tr_index] - accepted);
    expect_true("floor.start_delay", synth.tr_rise_count > tr_index && delay >= FLOOR_START_DELAY * 16
                && delay <= FLOOR_START_DELAY * 16 + BOUND_OTHER_CYCLES,
                $sformatf("T/R %.1f cycles after frame %0d ends, start delay %0d cycles", delay,
                          expected.descriptor_frame[0], FLOOR_START_DELAY * 16));
    check_reply("floor", pa_index, key_index, synth.tr_fall_count - 1);
  endtask

  // ==========================================================================
  // Test margins: low-level noise, decisions on single LSBs of m
  // ==========================================================================

  // The stream holds at these frame counts. No sample follows the last frame
  // before a hold, so that frame must finish on its own. The log, frame count
  // and STATUS must then be exact, and the new descriptors are read.
  localparam int MARGIN_HOLDS [14] = '{14, 15, 16, 19, 25, 32, 38, 47, 55, 61, 70, 77, 84, 88};

  task automatic check_log_range(input string name, input int first, input int last);
    logic [63:0] image [256];
    if (last <= first)
      return;
    ring.memory_read_block(MEM_LOG, 8'((case_log_address + first) % 256), last - first, image);
    for (int index = first; index < last; index++) begin
      logic [63:0] want;
      logic [63:0] got;
      want        = expected.descriptor_value[index];
      want[63:56] = want[63:56] + case_log_count[7:0];
      got         = image[(case_log_address + index) % 256];
      if (((got ^ want) & expected.descriptor_mask[index]) !== 64'd0)
        fail($sformatf("%s.descriptor[%0d]", name, index),
             $sformatf("frame %0d expected %s actual %s", expected.descriptor_frame[index],
                       descriptor_text(want), descriptor_text(got)));
    end
    pass($sformatf("%s.descriptors[%0d:%0d]", name, first, last - 1),
         $sformatf("frames %0d to %0d", expected.descriptor_frame[first], expected.descriptor_frame[last - 1]));
  endtask

  task automatic test_margins();
    int          checked;
    int          count;
    int          address;
    logic [31:0] value;
    logic [31:0] status;

    watchdog_ns = 2.0e6;
    prepare_case("chip/low_noise");
    set_ring_period(RING_FAST_NS);
    adc.gaps    = 1'b1;
    adc.hold_at = 16 * MARGIN_HOLDS[0];
    start_case(1'b0);
    checked = 0;

    foreach (MARGIN_HOLDS[index]) begin
      int frames;
      int total;
      frames = MARGIN_HOLDS[index];
      adc.hold_at = 16 * frames;
      adc.wait_sent(16 * frames);
      #(1500.0);
      total = expected.descriptors_total[frames - 1];
      read_log_status(count, address);
      if (count - case_log_count != total || address != (case_log_address + total) % 256)
        fail($sformatf("margins.hold_%0d", frames),
             $sformatf("LOG_STATUS count %0d address %0d after %0d frames, expected %0d descriptors",
                       count - case_log_count, address, frames, total));
      read_register(REG_FRAME_COUNT, value);
      if (value !== frames)
        fail($sformatf("margins.hold_%0d", frames), $sformatf("FRAME_COUNT %0d", value));
      read_status(status);
      if (status !== ((frames < 15) ? 32'h2 : 32'h0))
        fail($sformatf("margins.hold_%0d", frames), $sformatf("STATUS %08h", status));
      pass($sformatf("margins.hold_%0d", frames),
           $sformatf("%0d descriptors, STATUS %08h", total, status));
      check_log_range("margins", checked, total);
      checked = total;
    end

    adc.hold_at = -1;
    finish_case(3000.0);
    check_log_range("margins", checked, expected.descriptor_count);
    read_log_status(count, address);
    expect_equal("margins.log_count", expected.descriptor_count, count - case_log_count);
    check_frame_count("margins.frame_count", expected.frame_count);
    expect_equal("margins.no_load", 0, synth.load_count);
    expect_sticky("margins.sticky", 32'd0);
  endtask

  // ==========================================================================
  // Test nolock: lock time-out, lock blank and reload
  // ==========================================================================

  task automatic test_nolock();
    int          pa_index;
    int          tr_rise_index;
    int          tr_fall_index;
    int          key_index;
    int          load_index;
    real         held;
    logic [31:0] status;
    logic [31:0] timeout_units;

    watchdog_ns = 2.0e6;

    // A short time-out ends the first reply long before the second interrogation
    load_case("chip/strong_tones");
    timeout_units = 32'd16;
    synth.set_lock_mode(synth.LOCK_LOW);
    power_up();
    load_case_memories();
    set_config(REG_LOCK_TIMEOUT, timeout_units);
    configure_case();
    pa_index      = synth.pa_rise_count;
    tr_rise_index = synth.tr_rise_count;
    tr_fall_index = synth.tr_fall_count;
    start_case(1'b0);
    wait (synth.tr_fall_count > tr_fall_index);
    held = cycles(synth.tr_fall_time[tr_fall_index] - synth.tr_rise_time[tr_rise_index]);
    expect_true("nolock.timeout", held >= timeout_units * 16 - 2 && held <= timeout_units * 16 + 8,
                $sformatf("T/R high for %.1f core cycles without lock, time-out %0d", held, timeout_units * 16));
    expect_equal("nolock.no_amplifier", 0, synth.pa_rise_count - pa_index);
    expect_equal("nolock.no_key", 0, synth.key_cycles);
    read_status(status);
    expect_equal("nolock.lock_timeout_set", 32'h20, status & STATUS_STICKY);
    synth.set_lock_mode(synth.LOCK_HIGH);
    key_index = synth.key_edge_count;
    finish_case(4000.0);
    check_retunes("nolock", BOUND_CONTEND_CYCLES, BOUND_OTHER_CYCLES);
    check_descriptors("nolock");
    expect_true("nolock.answered", synth.pa_rise_count - pa_index >= 1,
                $sformatf("%0d replies with lock after the time-out", synth.pa_rise_count - pa_index));
    check_reply("nolock.second", pa_index, key_index, tr_fall_index + 1);
    read_status(status);
    expect_equal("nolock.lock_timeout_held", 32'h20, status & STATUS_STICKY);
    ring.write_register(REG_STICKY_CLEAR, 32'h20);
    read_status(status);
    expect_equal("nolock.lock_timeout_cleared", 32'h0, status & STATUS_STICKY);

    // Lock held high through a reload: the PA waits for the blank after the
    // second load even though lock never fell
    next_case("chip/late_start");
    load_index    = synth.load_count;
    pa_index      = synth.pa_rise_count;
    tr_rise_index = synth.tr_rise_count;
    tr_fall_index = synth.tr_fall_count;
    key_index     = synth.key_edge_count;
    run_case("reload", BOUND_CONTEND_CYCLES, BOUND_OTHER_CYCLES);
    expect_equal("reload.loads", 2, synth.load_count - load_index);
    expect_true("reload.amplifier_after_reload",
                synth.pa_rise_count > pa_index && synth.pa_rise_time[pa_index] > synth.load_time[load_index + 1],
                $sformatf("PA rose %.1f cycles after the reload",
                          cycles(synth.pa_rise_time[pa_index] - synth.load_time[load_index + 1])));
    expect_true("reload.blank_exercised",
                synth.tr_rise_time[tr_rise_index] - synth.load_time[load_index + 1]
                  < (get_config(REG_LOCK_BLANK) & 32'hFF) * core_period_ns,
                $sformatf("T/R rose %.1f cycles after the reload, inside the blank of %0d",
                          cycles(synth.tr_rise_time[tr_rise_index] - synth.load_time[load_index + 1]),
                          get_config(REG_LOCK_BLANK) & 32'hFF));
    expect_true("reload.lock_blank",
                cycles(synth.pa_rise_time[pa_index] - synth.load_time[load_index + 1])
                  >= (get_config(REG_LOCK_BLANK) & 32'hFF) - 1,
                $sformatf("PA %.1f cycles after the reload with lock held high",
                          cycles(synth.pa_rise_time[pa_index] - synth.load_time[load_index + 1])));
    check_reply("reload", pa_index, key_index, tr_fall_index);
  endtask

  // ==========================================================================
  // Test virus: sustained full-scale noise, every bin qualifying
  // ==========================================================================

  localparam int VIRUS_WINDOW_FRAMES = 128;

  // Frames whose last sample has been presented by the given time
  function automatic int frames_done_by(input realtime moment);
    int frames;
    frames = int'(adc.sent / 16);
    while (frames > 0 && frame_end_time(frames - 1) > moment)
      frames--;
    return frames;
  endfunction

  function automatic int expected_log_total(input int frames);
    if (frames <= 0)
      return 0;
    if (frames <= expected.count_rows)
      return expected.descriptors_total[frames - 1];
    return expected.descriptors_total[expected.count_rows - 1] + frames - expected.count_rows;
  endfunction

  task automatic check_virus_descriptor(input int address);
    logic [63:0] got;
    logic [63:0] want;
    ring.memory_read(MEM_LOG, address[7:0], got);
    want = expected.descriptor_value[address];
    if (((got ^ want) & expected.descriptor_mask[address]) !== 64'd0)
      fail($sformatf("virus.descriptor[%0d]", address),
           $sformatf("frame %0d expected %s actual %s", expected.descriptor_frame[address],
                     descriptor_text(want), descriptor_text(got)));
    pass($sformatf("virus.descriptor[%0d]", address), descriptor_text(got));
  endtask

  task automatic test_virus();
    realtime     virus_start;
    realtime     window_start;
    realtime     window_end;
    int          first_frame;
    int          last_frame;
    int          polls;
    real         throughput;
    bit          key_checked;

    watchdog_ns = 3.0e6;
    set_ring_period(RING_PERIOD_NS);
    ring_period_pinned = 1'b1;
    prepare_case("chip/virus");
    for (int frame = 0; frame < expected.count_rows; frame++)
      if (!expected.holdoff[frame] && (expected.qualifying[frame] != 32 || expected.descriptors[frame] != 1))
        fail("virus.case", $sformatf("model frame %0d has %0d qualifying bins and %0d descriptors", frame,
                                     expected.qualifying[frame], expected.descriptors[frame]));
    if (expected.descriptor_count < 160)
      fail("virus.case", "the case is too short for the measurement window");

    start_case(1'b1);

    // Steady activity: the log is written every frame and the key is on
    wait (synth.key_cycles > 0);
    virus_start = synth.key_high_time;
    $display("FIGURE virus_start_ns %.1f", virus_start);
    check_retunes("virus", BOUND_CONTEND_CYCLES, BOUND_OTHER_CYCLES);

    first_frame = int'(adc.sent / 16) + 1;
    last_frame  = first_frame + VIRUS_WINDOW_FRAMES - 1;
    if (last_frame >= expected.frame_count)
      fail("virus.window", $sformatf("window ends at frame %0d, after the case", last_frame));

    // The key must be on at every synth_clk edge of every frame in the window
    key_checked = 1'b0;
    fork
      begin
        longint key_before;
        longint cycles_before;
        adc.wait_sent(16 * first_frame);
        key_before    = synth.key_cycles;
        cycles_before = synth.cycle_count;
        for (int frame = first_frame; frame <= last_frame; frame++) begin
          adc.wait_sent(16 * (frame + 1));
          if (synth.cycle_count == cycles_before || synth.key_cycles - key_before != synth.cycle_count - cycles_before)
            fail("virus.key", $sformatf("frame %0d: key high on %0d of %0d synth_clk edges", frame,
                                        synth.key_cycles - key_before, synth.cycle_count - cycles_before));
          key_before    = synth.key_cycles;
          cycles_before = synth.cycle_count;
        end
        key_checked = 1'b1;
      end
    join_none

    // LOG_STATUS must follow the frames; each poll is bounded by the frames
    // finished before it, allowing for status age and processing time
    polls = 0;
    while (adc.sent < 16 * (last_frame + 1)) begin
      int      count;
      int      address;
      int      low;
      int      high;
      realtime moment;
      read_log_status(count, address);
      moment = ring.read_time;
      low    = expected_log_total(frames_done_by(moment - 3000.0));
      high   = expected_log_total(frames_done_by(moment));
      if (count < low || count > high || address != count % 256)
        fail("virus.log_status", $sformatf("count %0d address %0d, expected count %0d to %0d",
                                           count, address, low, high));
      polls++;
      if (polls % 2 == 0 && count > 0 && count <= expected.descriptor_count)
        check_virus_descriptor(count - 1);
    end
    pass("virus.log_status", $sformatf("%0d polls in step with the frames", polls));

    // Throughput over whole frames at the ADC pins
    window_start = adc.sample_q_time(16 * first_frame) - ADC_PERIOD_NS;
    window_end   = adc.sample_q_time(16 * last_frame + 15) + ADC_PERIOD_NS;
    wait (key_checked);
    pass("virus.key", $sformatf("key on through frames %0d to %0d", first_frame, last_frame));

    // The first and last frames of the window carry consecutive log entries
    #(3000.0);
    check_virus_descriptor(first_frame - expected.descriptor_frame[0]);
    check_virus_descriptor(last_frame - expected.descriptor_frame[0]);
    throughput = 16.0 * VIRUS_WINDOW_FRAMES * 1000.0 / (window_end - window_start);
    $display("FIGURE throughput_msps %.2f", throughput);
    expect_true("virus.throughput", throughput >= 50.0,
                $sformatf("%0d samples in %.1f ns, every frame logged, %.2f MS/s",
                          16 * VIRUS_WINDOW_FRAMES, window_end - window_start, throughput));
    expect_true("virus.busy", $realtime - virus_start >= 20000.0,
                $sformatf("%.1f ns of activity after the checks started", $realtime - virus_start));
  endtask

  // ==========================================================================
  // Test resets
  // ==========================================================================

  localparam logic [7:0] TRIAL_TARGET = 8'h25;
  localparam logic [7:0] TRIAL_BELOW  = 8'h24;
  localparam logic [7:0] TRIAL_ABOVE  = 8'h26;

  logic [63:0] trial_word [256];

  task automatic wait_core_ready(input string name);
    logic [31:0] status;
    realtime     limit;
    limit = $realtime + 20000.0;
    forever begin
      read_status(status);
      if (status[STATUS_CORE_RESET] == 1'b0 && status[STATUS_MEM_BUSY] == 1'b0)
        return;
      if ($realtime > limit)
        fail(name, $sformatf("STATUS %08h: core reset or memory request never ended", status));
    end
  endtask

  // One reset pulse placed relative to the latch edge of a memory request.
  // A negative offset lands in the frame that carries the request.
  task automatic reset_trial(input bit is_write, input bit ring_side, input real offset_cycles,
                             input bit first_cycle);
    string       name;
    logic [63:0] old_value;
    logic [63:0] new_value;
    logic [63:0] result;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] status;
    bit          pulse_done;
    realtime     assert_at;

    // Names are built without ?: on literals, which would pad them
    name = ring_side ? "resets.ring" : "resets.core";
    if (is_write)
      name = {name, ".write"};
    else
      name = {name, ".read"};
    if (first_cycle)
      name = {name, ".first_cycle"};
    else
      name = {name, $sformatf(".offset_%0.2f", offset_cycles)};

    set_ring_period(RING_FAST_NS);
    clear_sticky();
    ring.write_register(REG_MEM_SELECT, MEM_COEF);
    if (is_write) begin
      old_value = trial_word[TRIAL_TARGET];
      new_value = ~old_value;
      ring.write_register(REG_MEM_ADDRESS, TRIAL_TARGET);
      ring.write_register(REG_MEM_WDATA_LO, new_value[31:0]);
    end else begin
      ring.write_register(REG_MEM_ADDRESS, TRIAL_BELOW);
      ring.write_register(REG_MEM_READ, 32'd0);
      ring.write_register(REG_MEM_ADDRESS, TRIAL_ABOVE);
      old_value = trial_word[TRIAL_BELOW];
      new_value = trial_word[TRIAL_ABOVE];
    end
    set_ring_period(RING_PERIOD_NS);

    pulse_done = 1'b0;
    fork
      begin
        realtime latch_edge;
        @(ring.frame_started);
        latch_edge = ring.frame_start_time + 41.5 * RING_PERIOD_NS;
        if (first_cycle)
          assert_at = latch_edge - 0.2 * RING_PERIOD_NS - RESET_MIN_NS;
        else
          assert_at = latch_edge + offset_cycles * RING_PERIOD_NS;
        #(assert_at - $realtime);
        if (ring_side)
          pulse_ring_reset(RESET_MIN_NS);
        else
          pulse_core_reset(RESET_MIN_NS);
        pulse_done = 1'b1;
      end
    join_none

    if (is_write)
      ring.write_register(REG_MEM_WDATA_HI, new_value[63:32]);
    else
      ring.write_register(REG_MEM_READ, 32'd0);
    while (!pulse_done)
      ring.idle(1);
    ring.idle(16);

    set_ring_period(RING_FAST_NS);
    if (!ring_side)
      wait_core_ready(name);
    read_status(status);

    if (is_write) begin
      logic [63:0] block [256];
      ring.memory_read_block(MEM_COEF, TRIAL_BELOW, 3, block);
      result = block[TRIAL_TARGET];
      if (block[TRIAL_BELOW] !== trial_word[TRIAL_BELOW] || block[TRIAL_ABOVE] !== trial_word[TRIAL_ABOVE])
        fail(name, $sformatf("a neighbour changed: %016h %016h", block[TRIAL_BELOW], block[TRIAL_ABOVE]));
      ring.memory_read(MEM_COEF, 8'h00, block[0]);
      if (block[0] !== chip_coef[0])
        fail(name, $sformatf("coef_ram word 0 changed to %016h", block[0]));
    end else begin
      ring.read_register(REG_MEM_RDATA_LO, low);
      ring.read_register(REG_MEM_RDATA_HI, high);
      result = {high, low};
    end

    if (result !== old_value && result !== new_value)
      fail(name, $sformatf("%0s holds %016h, neither old %016h nor new %016h",
                           is_write ? "word" : "RDATA", result, old_value, new_value));
    if (first_cycle && !ring_side && ((result === new_value) == status[STATUS_MEM_REFUSED]))
      fail(name, $sformatf("request %s but mem_refused is %b", (result === new_value) ? "done" : "lost",
                           status[STATUS_MEM_REFUSED]));
    if (is_write)
      trial_word[TRIAL_TARGET] = result;
    pass(name, $sformatf("%s value, mem_refused %b", (result === new_value) ? "new" : "old",
                         status[STATUS_MEM_REFUSED]));
  endtask

  // Detection is judged by the log count between two polls
  task automatic log_growth(input real span_ns, output int grown);
    int count_before;
    int count_after;
    int address;
    read_log_status(count_before, address);
    #(span_ns);
    read_log_status(count_after, address);
    grown = count_after - count_before;
  endtask

  task automatic test_resets();
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] detect_all [CONFIG_COUNT];
    logic [63:0] word;
    int          grown;
    bit          samples_stopped;
    realtime     release_time;

    watchdog_ns = 4.0e6;
    prepare_case("chip/true_width");

    // Core reset in mid-traffic, then the model's case from the cleared core.
    // Samples during the reset and the clear must not reach the delay line,
    // and STATUS must show the reset four ring cycles after it starts.
    adc.start(adc.MODE_NOISE, 0);
    #(3000.0);
    samples_stopped = 1'b0;
    fork
      begin
        @(ring.frame_started);
        #((41.5 - 4.0) * RING_PERIOD_NS);
        pulse_core_reset(RESET_MIN_NS);
        release_time = $realtime;
        #(1000.0);
        adc.stop();
        samples_stopped = 1'b1;
      end
    join_none
    read_status(status);
    expect_equal("resets.core.status_in_reset", 1, status[STATUS_CORE_RESET]);
    wait (samples_stopped);
    if ($realtime < release_time + CLEAR_WAIT_NS)
      #(release_time + CLEAR_WAIT_NS - $realtime);
    start_case(1'b0);
    finish_case(4000.0);
    check_retunes("resets.core", BOUND_CONTEND_CYCLES, BOUND_OTHER_CYCLES);
    check_descriptors("resets.core");
    check_frame_count("resets.core.frame_count", expected.frame_count);

    // Ring reset in mid-traffic. The pulse covers the latch edge of a write,
    // which must not execute, and ends two cycles later, so the next frame
    // starts on the first edge after it. The defaults return and detection
    // stops until the ring is written again.
    for (int index = 0; index < CONFIG_COUNT; index++)
      detect_all[index] = CONFIG_RESET[index];
    detect_all[0] = 32'h1;
    detect_all[3] = 32'h0000_0101;
    write_configuration(detect_all);
    adc.start(adc.MODE_NOISE, 0);
    #(5000.0);
    log_growth(5000.0, grown);
    expect_true("resets.ring.detecting", grown >= 10, $sformatf("%0d descriptors in 5 us", grown));
    fork
      begin
        @(ring.frame_started);
        #((41.5 - 3.0) * RING_PERIOD_NS + 10.0);
        pulse_ring_reset(RESET_MIN_NS);
      end
    join_none
    ring.write_register(REG_CONTROL, 32'h5);
    wait (ring_rst_n === 1'b1);
    ring.forget();
    ring.read_register(REG_STATUS, status);
    expect_equal("resets.ring.first_cycle_status", 32'h0, status & (STATUS_STICKY | 32'h1));
    check_config_values("resets.ring.defaults", CONFIG_RESET);
    #(2000.0);
    log_growth(5000.0, grown);
    expect_equal("resets.ring.detection_stopped", 0, grown);
    write_configuration(detect_all);
    #(2000.0);
    log_growth(5000.0, grown);
    expect_true("resets.ring.detecting_again", grown >= 10, $sformatf("%0d descriptors in 5 us", grown));

    // Both resets together, timed the same way
    fork
      begin
        @(ring.frame_started);
        #((41.5 - 3.0) * RING_PERIOD_NS + 10.0);
        fork
          pulse_ring_reset(RESET_MIN_NS);
          pulse_core_reset(RESET_MIN_NS);
        join
      end
    join_none
    ring.write_register(REG_CONTROL, 32'h5);
    wait (ring_rst_n === 1'b1 && core_rst_n === 1'b1);
    ring.forget();
    ring.read_register(REG_STATUS, status);
    expect_equal("resets.both.first_cycle_sticky", 32'h0, status & STATUS_STICKY);
    check_config_values("resets.both.defaults", CONFIG_RESET);
    wait_core_ready("resets.both.core_ready");
    read_register(REG_LOG_STATUS, value);
    expect_equal("resets.both.log_status", 0, value);
    ring.memory_read(MEM_CAL, cal_kept_address, word);
    expect_equal("resets.both.cal_kept", chip_cal[cal_kept_address], word);
    ring.memory_read(MEM_COEF, 8'h07, word);
    expect_equal("resets.both.coef_kept", chip_coef[8'h07], word);
    write_configuration(detect_all);
    #(8000.0);
    log_growth(5000.0, grown);
    expect_true("resets.both.detecting", grown >= 10, $sformatf("%0d descriptors in 5 us", grown));

    // Reset pulses against memory requests, with samples flowing
    set_ring_period(RING_FAST_NS);
    for (int index = 0; index < 256; index++)
      trial_word[index] = {32'hC3A5_0000 | index, 32'h5A3C_0000 | (index * 7)};
    ring.memory_write_block(MEM_COEF, TRIAL_BELOW, 3, trial_word);
    for (int side = 0; side < 2; side++)
      for (int operation = 0; operation < 2; operation++) begin
        for (int offset = -3; offset <= 13; offset++)
          reset_trial(operation == 0, side == 1, offset + 0.137 * ((offset + 3) % 7), 1'b0);
        reset_trial(operation == 0, side == 1, 0.0, 1'b1);
      end
    adc.stop();
    expect_sticky("resets.sweep_end", 32'd0);
  endtask

  // ==========================================================================
  // Test bist: launched in mid-traffic and during a reply
  // ==========================================================================

  task automatic test_bist();
    logic [31:0] status;
    logic [31:0] value;
    logic [63:0] word;
    realtime     launch_time;
    realtime     done_time;
    realtime     seen;
    int          tr_index;
    real         duration;

    watchdog_ns = 2.0e6;
    prepare_case("chip/latency");
    set_ring_period(RING_FAST_NS);

    // Launch while a reply is keyed and frames keep arriving
    tr_index = synth.tr_fall_count;
    start_case(1'b1);
    wait (synth.pa_rise_count > 0);
    ring.write_register(REG_BIST_CONTROL, 32'd1);
    launch_time = ring.latch_time;
    wait_status(STATUS_BIST_BUSY, 1'b1, 2000.0, "bist.busy", seen);
    pass("bist.busy", $sformatf("seen %.1f ns after the launch", seen - launch_time));
    if (synth.tr_fall_count == tr_index)
      wait (synth.tr_fall_count > tr_index);
    expect_true("bist.reply_ended", cycles(synth.tr_fall_time[tr_index] - launch_time) < 200.0,
                $sformatf("T/R fell %.1f cycles after the launch", cycles(synth.tr_fall_time[tr_index] - launch_time)));
    expect_true("bist.key_off", synth_key === 1'b0 && synth_pa_en === 1'b0 && synth_tr === 1'b0, "key, PA and T/R low");

    // A second launch is ignored; a memory request waits for the end
    ring.write_register(REG_BIST_CONTROL, 32'd1);
    ring.write_register(REG_MEM_SELECT, MEM_CAL);
    ring.write_register(REG_MEM_ADDRESS, 32'h55);
    ring.write_register(REG_MEM_READ, 32'd0);
    read_status(status);
    expect_equal("bist.request_waits", 32'h14, status & 32'h1FC);

    // Samples stop as soon as bist_done shows, before the clear can end
    watch_bist_end("bist.end", 60000.0, 1'b1, done_time);
    expect_equal("bist.done_clear", 32'h0A, waited_status & 32'h1EE);
    duration = cycles(done_time - launch_time);
    expect_true("bist.duration", duration > 2500.0 && duration < 3500.0,
                $sformatf("bist_done %.0f core cycles after the launch", duration));
    read_register(REG_BIST_RESULT, value);
    expect_equal("bist.result", 32'h0, value);
    read_status(status);
    expect_equal("bist.status", 32'h0A, status & 32'h1FF);
    read_register(REG_MEM_RDATA_LO, value);
    expect_equal("bist.request_after", 32'h0, value);

    // Memories hold zeros; the ring's images must be written again
    for (int select = 0; select < 4; select++)
      for (int address = 0; address < 3; address++) begin
        ring.memory_read(select, address * 17, word);
        expect_equal($sformatf("bist.zero[%0d][%02h]", select, address * 17), 64'd0, word);
      end
    chip_images_valid = 1'b0;

    // Detection after the clear and hold-off, from the model's case. The
    // case's frames are aligned with the clear as the fast ring places them,
    // so the pinned ring leaves it out.
    if (!ring_period_pinned) begin
      load_case("chip/pulse_stronger");
      load_case_memories();
      configure_case();
      set_ring_period(RING_PERIOD_NS);
      run_case("bist.after", BOUND_CONTEND_CYCLES, BOUND_OTHER_CYCLES);
    end
    expect_sticky("bist.sticky", 32'd0);
    check_bist_handover("bist.handover");
  endtask

  // ==========================================================================
  // Test bistfault: a stuck read data bit on one memory must be reported
  // ==========================================================================

  // Runs only with the fault bind of bench.f and +memory_fault=ADDRESS, on
  // the memory that +fault_memory names (code_ram if none is given). With no
  // fault on, BIST_RESULT reads 0 and the run fails.
  localparam int MEMORY_INDEX_CODE        = 10;
  localparam int MEMORY_INDEX_DL_RAM_0    = 0;

  task automatic test_bistfault();
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] expected;
    logic [7:0]  fault_address;
    string       fault_memory;
    int          index;
    realtime     launch_time;
    realtime     done_time;
    realtime     seen;
    real         duration;

    watchdog_ns = 1.0e6;
    if (!$value$plusargs("memory_fault=%h", fault_address))
      fault_address = 8'h5A;
    if (!$value$plusargs("fault_memory=%s", fault_memory))
      fault_memory = "code_ram";
    case (fault_memory)
      "code_ram": index = MEMORY_INDEX_CODE;
      "dl_ram_0": index = MEMORY_INDEX_DL_RAM_0;
      default:    fail("bistfault.memory", {"unknown memory ", fault_memory});
    endcase
    expected = {7'd0, 1'b1, fault_address, 4'(index), 1'b0, 11'(1 << index)};

    power_up();
    set_ring_period(RING_FAST_NS);
    ring.write_register(REG_BIST_CONTROL, 32'd1);
    launch_time = ring.latch_time;
    wait_status(STATUS_BIST_BUSY, 1'b1, 2000.0, "bistfault.busy", seen);
    pass("bistfault.busy", $sformatf("seen %.1f ns after the launch", seen - launch_time));

    watch_bist_end("bistfault.end", 60000.0, 1'b0, done_time);
    duration = cycles(done_time - launch_time);
    expect_true("bistfault.duration", duration > 2500.0 && duration < 3500.0,
                $sformatf("bist_done %.0f core cycles after the launch", duration));
    read_register(REG_BIST_RESULT, value);
    $display("BISTFAULT BIST_RESULT %08h: fail bits %03h, first memory %0d, address %02h, any fail %0d",
             value, value[10:0], value[15:12], value[23:16], value[24]);
    expect_equal("bistfault.result", expected, value);
    read_status(status);
    expect_equal("bistfault.status", 32'h0A, status & 32'h1FF);
  endtask

  // bist_busy falls in the cycle that bist_done rises, so from a launch on
  // STATUS shows one of the two. Each round starts the back-to-back reads a
  // few ring cycles later after the launch, which moves the reads across the
  // last cycles of the test.
  localparam int HANDOVER_ROUNDS = 16;
  localparam int HANDOVER_STEP   = 3;

  task automatic check_bist_handover(input string name);
    logic [40:0] answer;
    logic [31:0] value;
    realtime     limit;
    int          reads;
    bit          running;
    bit          finished;

    set_ring_period(RING_FAST_NS);
    reads = 0;
    for (int round = 0; round < HANDOVER_ROUNDS; round++) begin
      ring.write_register(REG_BIST_CONTROL, 32'd1);
      ring.idle(1 + round * HANDOVER_STEP);
      limit    = $realtime + 40000.0;
      running  = 1'b0;
      finished = 1'b0;
      ring.frame(1'b0, REG_STATUS, 32'd0, answer);
      while (!finished) begin
        ring.frame(1'b0, REG_STATUS, 32'd0, answer);
        value = answer[31:0];
        reads++;
        if (value[STATUS_BIST_BUSY] === 1'b1)
          running = 1'b1;
        else if (value[STATUS_BIST_DONE] === 1'b1)
          finished = running;
        else if (running)
          fail(name, $sformatf("round %0d: STATUS %08h shows neither bist_busy nor bist_done", round, value));
        if ($realtime > limit)
          fail(name, $sformatf("round %0d: no end of the test seen (STATUS %08h)", round, value));
      end
      #(CLEAR_WAIT_NS);
    end
    read_register(REG_BIST_RESULT, value);
    expect_equal({name, ".result"}, 32'h0, value);
    pass(name, $sformatf("%0d launches, %0d STATUS reads, busy or done in each", HANDOVER_ROUNDS, reads));
  endtask

  // ==========================================================================
  // Test early_detect: detection on before the memories, no second reset
  // ==========================================================================

  // The host enables detection and the keyer first and then loads the
  // memories at the ring's specified period, while the model's case plays
  // over and over. No core reset follows. The case is then played once more
  // and its retunes and reply must come as from a cleared core.
  // Shared with the forked processes, so kept outside the task
  bit early_loading;
  bit early_played;
  bit early_indexed;
  int early_plays;
  int early_pa_index;
  int early_key_index;
  int early_tr_index;

  task automatic test_early_detect();
    int          logged;
    int          address;
    logic [31:0] status;
    logic [31:0] frames;

    watchdog_ns = 3.0e6;
    load_case("chip/latency");
    synth.set_lock_mode(synth.LOCK_HIGH);
    power_up();
    apply_case_config();

    early_loading = 1'b1;
    early_played  = 1'b0;
    early_plays   = 0;
    fork
      begin
        while (early_loading) begin
          adc.start(adc.MODE_PLAY, expected.sample_count);
          adc.wait_done();
          early_plays++;
        end
        early_played = 1'b1;
      end
    join_none
    ring.memory_write_block(MEM_COEF, 8'd0, 64, expected.coef_image);
    ring.memory_write_block(MEM_CAL, 8'd0, 256, expected.cal_image);
    ring.memory_write_block(MEM_CODE, 8'd0, expected.code_length, expected.code_image);
    for (int index = 0; index < 256; index++) begin
      chip_coef[index] = expected.coef_image[index];
      chip_cal[index]  = expected.cal_image[index];
      chip_code[index] = expected.code_image[index];
    end
    chip_images_valid = 1'b1;
    early_loading = 1'b0;
    wait (early_played);
    #(4000.0);

    read_status(status);
    read_register(REG_FRAME_COUNT, frames);
    pass("early_detect.loaded", $sformatf("%0d plays, %0d loads, %0d replies, T/R %b, %0d frames, STATUS %08h",
                                          early_plays, synth.load_count, synth.pa_rise_count, synth_tr, frames,
                                          status));

    // Host recovery of the integration notes: CONTROL cleared, then written last
    if ($test$plusargs("rewrite_control")) begin
      ring.write_register(REG_CONTROL, 32'd0);
      apply_case_config();
    end

    // Planted fault for the make target: a wrong word for the first retune
    if ($test$plusargs("plant_cal_word"))
      ring.memory_write(MEM_CAL, 8'hAC, ~expected.cal_image[8'hAC]);

    // A reply that began during the load may still run, so the reply is
    // followed from the case's first load, when the keyer must be idle.
    // Onsets count frames since the last clear, here from the power-up.
    early_indexed = 1'b0;
    start_case(1'b0);
    fork
      begin
        wait (synth.load_count > case_load_base);
        early_pa_index  = synth.pa_rise_count;
        early_key_index = synth.key_edge_count;
        early_tr_index  = synth.tr_fall_count;
        early_indexed   = 1'b1;
      end
    join_none
    finish_case(4000.0);
    if (synth.load_count == case_load_base && synth.tr_rise_count > 0)
      fail("early_detect.retune", $sformatf("no load in the case, T/R %b, last risen at %.1f ns", synth_tr,
                                            synth.tr_rise_time[synth.tr_rise_count - 1]));
    check_retunes("early_detect", BOUND_TUNE_CYCLES, BOUND_OTHER_CYCLES);
    read_log_status(logged, address);
    logged = logged - case_log_count;
    expect_equal("early_detect.log_count", expected.descriptor_count, logged);
    if (logged > 0)
      ring.memory_read_block(MEM_LOG, case_log_address[7:0], logged, log_image);
    for (int index = 0; index < logged; index++) begin
      logic [63:0] want;
      want        = expected.descriptor_value[index];
      want[63:56] = want[63:56] + case_log_count[7:0];
      want[55:32] = want[55:32] + frames[23:0];
      if (((log_image[(case_log_address + index) % 256] ^ want) & expected.descriptor_mask[index]) !== 64'd0)
        fail($sformatf("early_detect.descriptor[%0d]", index),
             $sformatf("expected %s actual %s", descriptor_text(want),
                       descriptor_text(log_image[(case_log_address + index) % 256])));
      pass($sformatf("early_detect.descriptor[%0d]", index), descriptor_text(want));
    end
    expect_true("early_detect.reply_followed", early_indexed, "the case's first load was seen");
    expect_equal("early_detect.replies", 1, synth.pa_rise_count - early_pa_index);
    check_reply("early_detect", early_pa_index, early_key_index, early_tr_index);
    expect_sticky("early_detect.sticky", 32'd0);
  endtask


  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 7.1428;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "ring";
    // Timed netlist runs keep the ring at its specified period throughout,
    // because ring_dout is only timed against the falling edge at 50 ns
    if ($test$plusargs("ring_specified"))
      ring_period_pinned = 1'b1;
    if ($test$plusargs("reset_min"))
      power_up_reset_min = 1'b1;
    $display("BENCH test=%s core_clk %.4f ns adc_clk %.1f ns ring_clk %.1f ns", test_name,
             core_period_ns, ADC_PERIOD_NS, ring_period_ns);
    synth.core_period_ns = core_period_ns;

    case (test_name)
      "ring":    test_ring();
      "sweep":   test_sweep();
      "latency": test_latency();
      "virus":   test_virus();
      "strong":  test_strong();
      "spike":   test_spike();
      "twoend":  test_twoend();
      "nolock":  test_nolock();
      "resets":  test_resets();
      "bist":    test_bist();
      "floor":   test_floor();
      "margins": test_margins();
      "bistfault": test_bistfault();
      "early_detect": test_early_detect();
      default:   fail("bench", {"unknown test ", test_name});
    endcase

    // The memory enable check, which bench.f binds, must have been bound to
    // every port and armed by reset. The sign-off's runs do not take it,
    // because its bench rules refuse a bind.
`ifdef BIST_ENABLE_CHECK
    $display("BIST-ENABLE %0d ports bound, %0d armed, %0d enable changes, %0d beside an access",
             bist_enable_check_pkg::ports_bound, bist_enable_check_pkg::ports_armed,
             bist_enable_check_pkg::changes, bist_enable_check_pkg::violations);
    expect_equal("bist_enable.ports_bound", MEMORY_PORTS, bist_enable_check_pkg::ports_bound);
    expect_equal("bist_enable.ports_armed", MEMORY_PORTS, bist_enable_check_pkg::ports_armed);
`endif

    if (!any_failed()) begin
      $display("BENCH test=%s %0d checks at %.1f ns", test_name, check_count, $realtime);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
