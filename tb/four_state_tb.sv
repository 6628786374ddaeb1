// ============================================================================
// four_state_tb.sv
// Four-state bring-up of racon_top from unknown
// ============================================================================

`timescale 1ns/1ps

module four_state_tb;

  import racon_tb_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  localparam real CORE_PERIOD_NS = 7.1428;
  localparam real ADC_PERIOD_NS  = 10.0;
  localparam real RING_PERIOD_NS = 50.0;

  logic core_clk = 1'b0;
  logic adc_clk  = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    #1.3;
    forever #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #2.9;
    forever #(ADC_PERIOD_NS / 2.0) adc_clk = ~adc_clk;
  end

  initial begin
    #4.1;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        core_rst_n;
  logic        ring_rst_n;
  logic        adc_iq;
  logic [11:0] adc_data;
  logic        ring_din;
  logic        ring_latch;
  logic        synth_lock;
  logic        test_mode = 1'b0;
  logic        scan_en   = 1'b0;
  logic [3:0]  scan_in   = 4'd0;
  wire         ring_dout;
  wire         synth_clk;
  wire  [11:0] synth_word;
  wire         synth_load;
  wire         synth_key;
  wire         synth_tr;
  wire         synth_pa_en;
  wire  [3:0]  scan_out;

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

  racon_ring_host ring (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_din   (ring_din),
    .ring_latch (ring_latch),
    .ring_dout  (ring_dout)
  );

  // ==========================================================================
  // Run options
  // ==========================================================================

  // +early_detect enables detection and the keyer before the memories are
  // written and skips the second core reset, which leaves unknown values in
  // the detector. +x_pad=NAME drives one input pad unknown instead.
  bit    early_detect;
  string x_pad;
  string images;

  function automatic void read_options();
    early_detect = $test$plusargs("early_detect");
    if (!$value$plusargs("x_pad=%s", x_pad))
      x_pad = "";
    if (!$value$plusargs("images=%s", images))
      images = "tests/cases/chip/latency";
  endfunction

  // ==========================================================================
  // Reporting
  // ==========================================================================

  bit failed = 1'b0;

  function automatic void fail(input string text);
    if (failed)
      return;
    failed = 1'b1;
    $error("FOUR-STATE FAIL %s at %.1f ns", text, $realtime);
    $finish;
  endfunction

  function automatic void note(input string text);
    $display("FOUR-STATE %s at %.1f ns", text, $realtime);
  endfunction

  // ==========================================================================
  // ADC stream: noise with an optional tone
  // ==========================================================================

  localparam real SAMPLE_RATE_HZ = 50.0e6;
  localparam real BIN_HZ         = 1.5625e6;
  localparam real PI             = 3.14159265358979;
  localparam int  NOISE_HALF     = 20;

  real    tone_amplitude = 0.0;
  real    tone_hz        = 0.0;
  longint sample_index   = 0;
  bit     q_next         = 1'b0;
  logic [11:0] q_word;

  function automatic logic [11:0] quantize(input real value);
    int level;
    level = $rtoi(value + 4096.5) - 4096;
    if (level > 2047)
      level = 2047;
    if (level < -2048)
      level = -2048;
    return level[11:0];
  endfunction

  // Sum of four uniform draws, a sigma of about 23 codes
  function automatic real noise();
    int sum;
    sum = 0;
    repeat (4)
      sum += $signed($urandom_range(2 * NOISE_HALF)) - NOISE_HALF;
    return real'(sum);
  endfunction

  initial begin
    adc_iq   = 1'b0;
    adc_data = 12'd0;
  end

  always @(negedge adc_clk) begin
    if (q_next) begin
      adc_iq   <= 1'b0;
      adc_data <= q_word;
      q_next    = 1'b0;
    end else begin
      real angle;
      angle = 2.0 * PI * tone_hz / SAMPLE_RATE_HZ * real'(sample_index);
      adc_iq   <= 1'b1;
      adc_data <= quantize(tone_amplitude * $cos(angle) + noise());
      q_word    = quantize(tone_amplitude * $sin(angle) + noise());
      q_next    = 1'b1;
      sample_index++;
    end
  end

  function automatic real bin_frequency(input int bin);
    return real'(16 - bin) * BIN_HZ;
  endfunction

  // Both words of a sample are made at its I word, so a burst never splits
  // a pair
  task automatic tone_burst(input int bin, input real amplitude, input int samples);
    longint stop;
    tone_hz        = bin_frequency(bin);
    tone_amplitude = amplitude;
    stop           = sample_index + samples;
    wait (sample_index >= stop);
    tone_amplitude = 0.0;
  endtask

  // ==========================================================================
  // Synthesizer lock
  // ==========================================================================

  localparam real LOCK_DELAY_NS = 500.0;

  int      load_count  = 0;
  int      reply_count = 0;
  realtime lock_due    = -1.0;
  logic    pa_before   = 1'b0;

  initial synth_lock = 1'b0;

  always @(posedge synth_clk) begin
    if (pa_before === 1'b1 && synth_pa_en === 1'b0) begin
      reply_count++;
      note($sformatf("reply %0d ended", reply_count));
    end
    pa_before = synth_pa_en;
    if (synth_load === 1'b1) begin
      load_count++;
      synth_lock <= 1'b0;
      lock_due    = $realtime + LOCK_DELAY_NS;
      note($sformatf("load %0d word %03h", load_count, synth_word));
    end else if (lock_due >= 0.0 && $realtime >= lock_due) begin
      synth_lock <= 1'b1;
      lock_due    = -1.0;
    end
  end

  // ==========================================================================
  // Unknown value checks
  // ==========================================================================

  wire [9:0] control = {synth_load, synth_key, synth_tr, synth_pa_en, synth_clk, ring_dout, scan_out};

  bit      armed = 1'b0;
  realtime armed_time;
  longint  checked_edges = 0;

  function automatic string unknown_names();
    string names;
    string labels [10];
    labels = '{"synth_load", "synth_key", "synth_tr", "synth_pa_en", "synth_clk", "ring_dout",
               "scan_out[3]", "scan_out[2]", "scan_out[1]", "scan_out[0]"};
    names = "";
    for (int index = 0; index < 10; index++)
      if ($isunknown(control[9 - index]))
        names = {names, (names == "") ? "" : " ", labels[index], "=", $sformatf("%b", control[9 - index])};
    return names;
  endfunction

  always @(posedge core_clk) begin
    if (armed) begin
      checked_edges++;
      if ($isunknown(control))
        fail($sformatf("unknown control output at a core_clk edge: %s", unknown_names()));
    end
  end

  // Changes between core edges are caught too
  always @(control) begin
    if (armed && $isunknown(control))
      fail($sformatf("control output became unknown: %s", unknown_names()));
  end

  always @(posedge synth_clk or synth_load or synth_word) begin
    if (armed && synth_load === 1'b1 && $isunknown(synth_word))
      fail($sformatf("synth_word %b while synth_load is high", synth_word));
  end

  // ==========================================================================
  // Start state
  // ==========================================================================

  // A simulator that starts registers or memories at a known value would
  // make this check pass for the wrong reason, so the start is checked.
  task automatic check_start_unknown();
    #0.5;
    if (!$isunknown(dut.u_core.u_bridge.mem_rdata))
      fail("the readback register, which has no reset, does not start unknown");
    if (!$isunknown(dut.u_core.coef_ram.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[5]))
      fail("coef_ram does not start unknown");
    if (!$isunknown(dut.u_core.cal_ram.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[77]))
      fail("cal_ram does not start unknown");
    if (!$isunknown(dut.u_core.hist_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[3]))
      fail("hist_ram does not start unknown");
    if (!$isunknown(dut.u_core.state_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[9]))
      fail("state_ram does not start unknown");
    note("registers and memories start unknown");
  endtask

  // Unknown words in the memories that the clear after a core reset fills
  function automatic int unknown_cleared_words();
    int count;
    count = 0;
    for (int address = 0; address < 256; address++) begin
      if ($isunknown(dut.u_core.hist_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address]))
        count++;
      if ($isunknown(dut.u_core.state_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address]))
        count++;
      if ($isunknown(dut.u_core.dl_ram[0].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address]))
        count++;
      if ($isunknown(dut.u_core.dl_ram[1].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address]))
        count++;
      if ($isunknown(dut.u_core.dl_ram[2].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address]))
        count++;
      if ($isunknown(dut.u_core.dl_ram[3].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address]))
        count++;
    end
    return count;
  endfunction

  // ==========================================================================
  // Ring helpers
  // ==========================================================================

  logic [63:0] coef_image [256];
  logic [63:0] cal_image  [256];
  logic [63:0] code_image [256];
  int          code_length;

  task automatic read_images();
    for (int index = 0; index < 256; index++) begin
      coef_image[index] = 64'd0;
      cal_image[index]  = 64'd0;
      code_image[index] = 64'd0;
    end
    $readmemh({images, "/coef_ram.hex"}, coef_image, 0, 63);
    $readmemh({images, "/cal_ram.hex"}, cal_image, 0, 255);
    $readmemh({images, "/code_ram.hex"}, code_image, 0, 255);
    code_length = 0;
    for (int index = 0; index < 256; index++) begin
      if ($isunknown(code_image[index]) || $isunknown(cal_image[index]))
        fail($sformatf("memory images in %s are incomplete", images));
      if (code_image[index] != 64'd0)
        code_length = index + 1;
    end
    if (code_length == 0)
      fail($sformatf("no reply code in %s", images));
  endtask

  task automatic write_memories();
    ring.memory_write_block(MEM_COEF, 8'd0, 64, coef_image);
    ring.memory_write_block(MEM_CAL, 8'd0, 256, cal_image);
    ring.memory_write_block(MEM_CODE, 8'd0, code_length, code_image);
    note($sformatf("coefficients, calibration and %0d code words written", code_length));
  endtask

  task automatic read_status(output logic [31:0] status);
    ring.read_register(REG_STATUS, status);
  endtask

  task automatic wait_status_clear(input int bit_index, input real timeout_ns, input string name);
    logic [31:0] status;
    realtime     limit;
    limit = $realtime + timeout_ns;
    forever begin
      read_status(status);
      if (status[bit_index] === 1'b0)
        return;
      if ($realtime > limit)
        fail($sformatf("STATUS.%s still set after %.0f ns (STATUS %08h)", name, timeout_ns, status));
    end
  endtask

  // Detection settings of the reference cases: floor K 32, peak fraction
  // 160/256, widths 3 to 16 frames, no start delay
  task automatic write_configuration(input bit enable);
    ring.write_register(REG_FLOOR_K, 32'h20);
    ring.write_register(REG_PEAK_FRACTION, 32'hA0);
    ring.write_register(REG_WIDTH_LIMITS, 32'h1003);
    ring.write_register(REG_START_DELAY, 32'h0);
    ring.write_register(REG_LOCK_TIMEOUT, 32'h100);
    ring.write_register(REG_LOCK_BLANK, 32'h20);
    ring.write_register(REG_CODE_START, 32'h0);
    ring.write_register(REG_CONTROL, enable ? 32'h5 : 32'h0);
    note($sformatf("configuration written, CONTROL %0h", enable ? 5 : 0));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  localparam real RESET_NS = 300.0;

  task automatic wait_synchronizers();
    realtime limit;
    limit = $realtime + 1000.0;
    while (!(dut.u_core.rst_n === 1'b1 && dut.u_core.capture_rst_n === 1'b1
             && dut.u_core.register_rst_n === 1'b1)) begin
      @(posedge core_clk);
      if ($realtime > limit)
        fail("reset synchronizers did not release");
    end
    @(posedge core_clk);
  endtask

  task automatic core_reset();
    core_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    note("core reset released");
  endtask

  // ==========================================================================
  // Unknown input pad
  // ==========================================================================

  task automatic drive_pad_unknown();
    case (x_pad)
      "synth_lock": force synth_lock = 1'bx;
      "adc_iq":     force adc_iq = 1'bx;
      "adc_data":   force adc_data = 12'hxxx;
      "ring_din":   force ring_din = 1'bx;
      "ring_latch": force ring_latch = 1'bx;
      "scan_en":    force scan_en = 1'bx;
      "test_mode":  force test_mode = 1'bx;
      default:      fail($sformatf("+x_pad=%s names no input pad of this bench", x_pad));
    endcase
    note($sformatf("input pad %s driven unknown", x_pad));
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  localparam real WATCHDOG_NS = 3.0e6;

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the sequence did not finish");
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  localparam int  TONE_BIN       = 21;
  localparam real TONE_AMPLITUDE = 1000.0;
  localparam int  TONE_SAMPLES   = 96;

  // A wait on an expression is not woken by time, so the limit is polled
  task automatic wait_reply(input int loads_before, input int replies_before);
    realtime limit;
    limit = $realtime + 100000.0;
    while (load_count <= loads_before && $realtime < limit)
      #(100.0);
    if (load_count <= loads_before)
      fail("no retune within 100 us of the tone");
    while (reply_count <= replies_before && $realtime < limit)
      #(100.0);
    if (reply_count <= replies_before)
      fail("no complete reply within 100 us of the tone");
  endtask

  initial begin
    logic [31:0] status;
    int          loads_before;
    int          replies_before;

    read_options();
    read_images();

    // Both resets from power-up for the specification's minimum and more
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    check_start_unknown();
    #(RESET_NS - 0.5);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_synchronizers();
    armed      = 1'b1;
    armed_time = $realtime;
    note("reset synchronizers released, unknown checks armed");

    #(3000.0);
    wait_status_clear(STATUS_CORE_RESET, 5000.0, "core_reset");

    if (x_pad != "")
      drive_pad_unknown();

    if (early_detect) begin
      write_configuration(1'b1);
      fork
        tone_burst(TONE_BIN, TONE_AMPLITUDE, TONE_SAMPLES);
        write_memories();
      join
    end else begin
      write_memories();
      read_status(status);
      if ((status & STATUS_STICKY) !== 32'd0)
        fail($sformatf("memory writes left sticky status %08h", status));

      // The clear after a core reset makes the delay-line, history and
      // state memories known, after frames with unknown coefficients
      // filled them.
      note($sformatf("%0d delay-line, history and state words unknown before the core reset",
                     unknown_cleared_words()));
      core_reset();
      #(3000.0);
      wait_status_clear(STATUS_CORE_RESET, 5000.0, "core_reset");
      write_configuration(1'b1);
      wait_status_clear(STATUS_HOLDOFF, 20000.0, "holdoff");
      if (unknown_cleared_words() != 0)
        fail($sformatf("%0d delay-line, history and state words still unknown after the clear",
                       unknown_cleared_words()));
      note("hold-off over, delay-line, history and state memories known");
    end

    // Eight frames of noise fill the history before the tone
    #(8 * 16 * 20.0);
    loads_before   = load_count;
    replies_before = reply_count;
    note($sformatf("tone at bin %0d (%.4f MHz)", TONE_BIN, bin_frequency(TONE_BIN) / 1.0e6));
    tone_burst(TONE_BIN, TONE_AMPLITUDE, TONE_SAMPLES);
    wait_reply(loads_before, replies_before);

    // Noise to the end, so the idle outputs are watched too
    #(10000.0);
    read_status(status);
    if ($isunknown(status))
      fail($sformatf("STATUS reads %b", status));
    if (!failed && !ring.failed) begin
      $display("FOUR-STATE PASS %0d core edges from %.1f ns to %.1f ns, %0d loads, %0d replies, STATUS %08h",
               checked_edges, armed_time, $realtime, load_count, reply_count, status);
    end
    $finish;
  end

endmodule
