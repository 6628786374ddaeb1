// ============================================================================
// capture_tb.sv
// ADC capture pairing, FIFO crossing, overflow and reset
// ============================================================================

`timescale 1ns/1ps

module capture_tb;

  localparam realtime ADC_HALF  = 5.0;
  localparam realtime CORE_HALF = 3.5714;
  localparam string   CASES     = "tests/cases/unit_capture/";

  int errors = 0;

  task automatic fail(input string text);
    $display("BENCH FAIL %s at %0t", text, $realtime);
    errors++;
  endtask

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic adc_clk_pin = 1'b0;
  logic core_clk = 1'b0;
  logic core_running = 1'b1;
  logic core_rst_n = 1'b1;

  always #(ADC_HALF) adc_clk_pin = ~adc_clk_pin;

  // The core clock can be stopped to fill the FIFO
  always begin
    #(CORE_HALF);
    if (core_running || core_clk)
      core_clk = ~core_clk;
  end

  logic adc_clk;
  logic ring_clk;
  logic core_rst_sync_n;
  logic adc_rst_sync_n;
  logic ring_rst_sync_n;

  racon_clocks u_clocks (
    .core_clk        (core_clk),
    .adc_clk_pin     (adc_clk_pin),
    .ring_clk_pin    (1'b0),
    .core_rst_n      (core_rst_n),
    .ring_rst_n      (1'b1),
    .test_mode       (1'b0),
    .adc_clk         (adc_clk),
    .ring_clk        (ring_clk),
    .core_rst_sync_n (core_rst_sync_n),
    .adc_rst_sync_n  (adc_rst_sync_n),
    .ring_rst_sync_n (ring_rst_sync_n)
  );

  // ==========================================================================
  // Capture
  // ==========================================================================

  logic        adc_iq = 1'b0;
  logic [11:0] adc_data = '0;
  logic        sample_valid;
  logic [11:0] sample_i;
  logic [11:0] sample_q;
  logic        overflow_pulse;

  adc_capture u_capture (
    .adc_clk        (adc_clk),
    .adc_rst_n      (adc_rst_sync_n),
    .adc_iq         (adc_iq),
    .adc_data       (adc_data),
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (1'b0),
    .sample_valid   (sample_valid),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .overflow_pulse (overflow_pulse)
  );

  // ==========================================================================
  // Word source and reference pairing
  // ==========================================================================

  string       data_line;
  logic [23:0] expected [$];
  logic [23:0] received [$];
  int          overflows = 0;
  logic        have_i = 1'b0;
  logic [11:0] held_i;

  // Words change 3 ns after the rising edge, inside the ADC's output window
  task automatic send_word(input logic iq, input logic [11:0] data);
    @(posedge adc_clk_pin);
    #3;
    adc_iq   = iq;
    adc_data = data;
    if (iq) begin
      have_i = 1'b1;
      held_i = data;
    end else if (have_i) begin
      expected.push_back({data, held_i});
      have_i = 1'b0;
    end
  endtask

  always @(posedge core_clk) begin
    if (core_rst_sync_n && sample_valid)
      received.push_back({sample_q, sample_i});
    if (core_rst_sync_n && overflow_pulse)
      overflows++;
  end

  task automatic settle();
    repeat (20) @(posedge adc_clk_pin);
  endtask

  task automatic compare_exact(input string what);
    if (received.size() != expected.size())
      fail($sformatf("%s: %0d samples, expected %0d", what, received.size(), expected.size()));
    for (int n = 0; n < received.size() && n < expected.size(); n++) begin
      if (received[n] !== expected[n]) begin
        fail($sformatf("%s: sample %0d is %06h, expected %06h", what, n, received[n], expected[n]));
        break;
      end
    end
    if (overflows != 0)
      fail($sformatf("%s: %0d overflows", what, overflows));
    received.delete();
    expected.delete();
    overflows = 0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int          file;
    int          count;
    logic        iq;
    logic [11:0] data;
    logic [23:0] words [$];
    int          dropped;
    int          kept;

    #1;
    core_rst_n = 1'b0;
    repeat (30) @(posedge adc_clk_pin);
    core_rst_n = 1'b1;
    repeat (10) @(posedge adc_clk_pin);

    // Reference model words, including stray I and Q words
    file = $fopen({CASES, "adc_words.hex"}, "r");
    if (file == 0) begin
      fail("adc_words.hex not found");
    end else begin
      void'($fgets(data_line, file));
      while ($fscanf(file, "%h %h", iq, data) == 2)
        send_word(iq, data);
      $fclose(file);
    end
    send_word(1'b1, 12'd0);
    settle();
    file = $fopen({CASES, "samples.hex"}, "r");
    if (file == 0) begin
      fail("samples.hex not found");
    end else begin
      logic [23:0] word;
      void'($fgets(data_line, file));
      count = 0;
      while ($fscanf(file, "%h", word) == 1) begin
        if (count >= expected.size() || expected[count] !== word)
          fail($sformatf("bench pairing differs from the model at sample %0d", count));
        count++;
      end
      $fclose(file);
      if (count != expected.size() || count == 0)
        fail($sformatf("model has %0d samples, bench %0d", count, expected.size()));
    end
    compare_exact("model words");

    // Random words at full rate
    for (int n = 0; n < 3000; n++)
      send_word(($urandom_range(0, 9) < 5) ? (n % 2 == 0) : 1'($urandom), 12'($urandom));
    send_word(1'b0, 12'd0);
    settle();
    compare_exact("random words");

    // Core clock stopped: the FIFO fills and later samples are dropped
    for (int n = 0; n < 8; n++) begin
      send_word(1'b1, 12'($urandom));
      send_word(1'b0, 12'($urandom));
    end
    settle();
    compare_exact("before the stall");
    @(negedge core_clk);
    core_running = 1'b0;
    for (int n = 0; n < 20; n++) begin
      send_word(1'b1, 12'($urandom));
      send_word(1'b0, 12'($urandom));
    end
    core_running = 1'b1;
    settle();
    kept = received.size();
    dropped = expected.size() - kept;
    $display("stall: %0d samples sent, %0d kept, %0d overflows", expected.size(), kept, overflows);
    if (kept != 8)
      fail($sformatf("FIFO kept %0d samples through the stall", kept));
    if (overflows < 1 || overflows > dropped)
      fail($sformatf("%0d overflows for %0d dropped samples", overflows, dropped));
    for (int n = 0; n < kept; n++)
      if (received[n] !== expected[n])
        fail($sformatf("stall: kept sample %0d is %06h, expected %06h", n, received[n], expected[n]));
    received.delete();
    expected.delete();
    overflows = 0;

    // Core reset in mid-traffic: samples after the release are exact
    fork
      begin
        for (int n = 0; n < 400; n++) begin
          send_word(1'b1, 12'($urandom));
          send_word(1'b0, 12'($urandom));
        end
      end
      begin
        repeat (300) @(posedge adc_clk_pin);
        #1.7;
        core_rst_n = 1'b0;
        #250;
        core_rst_n = 1'b1;
      end
    join
    send_word(1'b0, 12'd0);
    settle();
    if (received.size() < 200)
      fail($sformatf("only %0d samples around the reset", received.size()));
    begin
      int tail;
      tail = 100;
      for (int n = 1; n <= tail; n++)
        if (received[received.size() - n] !== expected[expected.size() - n])
          fail($sformatf("after reset: sample %0d from the end differs", n));
    end
    if (overflows != 0)
      fail($sformatf("%0d overflows around the reset", overflows));

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
