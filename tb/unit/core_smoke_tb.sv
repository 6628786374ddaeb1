// ============================================================================
// core_smoke_tb.sv
// Whole chip through its pads: ring, windows, status and BIST
// ============================================================================

`timescale 1ns/1ps

module core_smoke_tb #(
  parameter int TAPS = 4
);

  localparam realtime CORE_HALF = 3.5714;
  localparam realtime ADC_HALF  = 5.0;
  localparam realtime RING_HALF = 25.0;

  int errors = 0;

  task automatic fail(input string text);
    $display("BENCH FAIL %s at %0t", text, $realtime);
    errors++;
  endtask

  // ==========================================================================
  // Chip
  // ==========================================================================

  logic        core_clk = 1'b0;
  logic        adc_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        adc_iq = 1'b0;
  logic [11:0] adc_data = '0;
  logic        ring_din = 1'b0;
  logic        ring_latch = 1'b0;
  logic        synth_lock = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = '0;
  wire         synth_clk;
  wire  [11:0] synth_word;
  wire         synth_load;
  wire         synth_key;
  wire         synth_tr;
  wire         synth_pa_en;
  wire         ring_dout;
  wire  [3:0]  scan_out;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(ADC_HALF) adc_clk = ~adc_clk;
  always #(RING_HALF) ring_clk = ~ring_clk;

  racon_top #(
    .TAPS (TAPS)
  ) dut (
    .adc_clk     (adc_clk),
    .adc_iq      (adc_iq),
    .adc_data    (adc_data),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_din    (ring_din),
    .ring_latch  (ring_latch),
    .synth_lock  (synth_lock),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .synth_clk   (synth_clk),
    .synth_word  (synth_word),
    .synth_load  (synth_load),
    .synth_key   (synth_key),
    .synth_tr    (synth_tr),
    .synth_pa_en (synth_pa_en),
    .ring_dout   (ring_dout),
    .scan_out    (scan_out)
  );

  `include "ring_host.svh"

  // ==========================================================================
  // ADC source, noise at 50 MS/s
  // ==========================================================================

  logic adc_running = 1'b0;
  int   samples_sent = 0;

  always @(posedge adc_clk) begin
    #3;
    if (adc_running) begin
      adc_iq   <= ~adc_iq;
      adc_data <= 12'($urandom);
      if (!adc_iq)
        samples_sent++;
    end else begin
      adc_iq <= 1'b0;
    end
  end

  // Lock follows T/R a few cycles later
  always @(posedge synth_clk) begin
    synth_lock <= synth_tr;
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================

  task automatic wait_status(input int bit_index, input logic value, input int frames,
                             input string what);
    logic [31:0] status;
    for (int n = 0; n < frames; n++) begin
      read_register(STATUS, status);
      if (status[bit_index] === value)
        return;
    end
    fail($sformatf("%s: STATUS bit %0d never became %0d", what, bit_index, value));
  endtask

  task automatic window_write(input int select, input int address, input logic [63:0] data);
    write_register(MEM_SELECT, select);
    write_register(MEM_ADDRESS, address);
    write_register(MEM_WDATA_LO, data[31:0]);
    write_register(MEM_WDATA_HI, data[63:32]);
  endtask

  task automatic window_read(input int select, input int address, output logic [63:0] data);
    write_register(MEM_SELECT, select);
    write_register(MEM_ADDRESS, address);
    write_register(MEM_READ, 32'd0);
    read_register(MEM_RDATA_LO, data[31:0]);
    read_register(MEM_RDATA_HI, data[63:32]);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [31:0] value;
    logic [31:0] frames_a;
    logic [31:0] frames_b;
    logic [31:0] log_a;
    logic [31:0] log_b;
    logic [63:0] word;
    logic [63:0] coefficients [64];
    int          cycles;

    // Both resets for the minimum 250 ns
    #1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #250;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_idle(4);
    adc_running = 1'b1;

    // Identification, defaults and no unknown output
    expect_register(ID, ID_VALUE, "ID");
    expect_register(WIDTH_LIMITS, 32'h1F01, "WIDTH_LIMITS");
    expect_register(LOCK_TIMEOUT, 32'h100, "LOCK_TIMEOUT");
    if ($isunknown({synth_word, synth_load, synth_key, synth_tr, synth_pa_en, ring_dout, scan_out}))
      fail("unknown output after reset");
    if (scan_out !== 4'd0)
      fail("scan_out not tied low");

    // Hold-off ends once eight frames have passed
    wait_status(1, 1'b0, 40, "hold-off");
    read_register(FRAME_COUNT, frames_a);
    ring_idle(200);
    read_register(FRAME_COUNT, frames_b);
    $display("frames: %0d then %0d, %0d samples sent", frames_a, frames_b, samples_sent);
    // The two answers are latched 284 ring cycles (14.2 us, 44.4 frames) apart
    if (frames_b - frames_a < 40 || frames_b - frames_a > 49)
      fail($sformatf("%0d frames in 284 ring cycles", frames_b - frames_a));

    // Windows on the three writable memories and log_ram
    window_write(1, 8'h37, 64'h0000_0000_0ABC_DEF1);
    window_write(2, 8'h05, 64'h0000_0000_0000_8765);
    window_write(0, 8'h21, 64'h0FED_CBA9_8765_4321);
    window_read(1, 8'h37, word);
    if (word !== 64'h0ABC_DEF1)
      fail($sformatf("cal_ram window read %h", word));
    window_read(2, 8'h05, word);
    if (word !== 64'h8765)
      fail($sformatf("code_ram window read %h", word));
    window_read(0, 8'h21, word);
    if (word !== 64'h0FED_CBA9_8765_4321)
      fail($sformatf("coef_ram window read %h", word));
    expect_register(STATUS, 32'd0, "status after window access");

    // Coefficients for both banks, written back to back under filter reads
    write_register(MEM_SELECT, 0);
    write_register(MEM_ADDRESS, 0);
    for (int n = 0; n < 64; n++) begin
      coefficients[n] = {$urandom, $urandom};
      write_register(MEM_WDATA_LO, coefficients[n][31:0]);
      write_register(MEM_WDATA_HI, coefficients[n][63:32]);
    end
    expect_register(MEM_ADDRESS, 32'd64, "MEM_ADDRESS after the coefficient block");
    for (int n = 0; n < 64; n += 9) begin
      window_read(0, n, word);
      if (word !== coefficients[n])
        fail($sformatf("coefficient %0d read back as %h", n, word));
    end
    expect_register(STATUS, 32'd0, "status after the coefficient block");

    // Core reset alone: seen by the ring, configuration sent again, and the
    // floor sums cleared of the unknown values that frames filtered with
    // unwritten coefficients left in a four-state simulation
    write_register(WIDTH_LIMITS, 32'h0101);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    ring_idle(4);
    read_register(STATUS, value);
    if (!value[0])
      fail("core reset not shown in STATUS");
    core_rst_n = 1'b1;
    wait_status(0, 1'b0, 4, "core reset released");
    expect_register(WIDTH_LIMITS, 32'h0101, "WIDTH_LIMITS kept by the ring");
    if ($isunknown({synth_word, synth_load, synth_key, synth_tr, synth_pa_en}))
      fail("unknown synthesizer output after core reset");
    wait_status(1, 1'b0, 40, "hold-off after core reset");

    // Every bin qualifies and each frame closes one run at width 1
    write_register(FLOOR_K, 32'd0);
    write_register(PEAK_FRACTION, 32'd0);
    write_register(CONTROL, 32'h5);
    ring_idle(100);
    read_register(LOG_STATUS, log_a);
    read_register(FRAME_COUNT, frames_a);
    ring_idle(400);
    read_register(LOG_STATUS, log_b);
    read_register(FRAME_COUNT, frames_b);
    $display("log: %0d descriptors over %0d frames", log_b[31:8] - log_a[31:8], frames_b - frames_a);
    if (log_b[31:8] - log_a[31:8] + 2 < frames_b - frames_a)
      fail("fewer descriptors than frames with every bin qualifying");

    // BIST while samples flow and the keyer runs
    write_register(BIST_CONTROL, 32'd1);
    cycles = ring_cycle;
    wait_status(3, 1'b1, 20, "BIST done");
    $display("BIST finished within %0d ring cycles", ring_cycle - cycles);
    expect_register(BIST_RESULT, 32'd0, "BIST_RESULT");
    window_read(1, 8'h37, word);
    if (word !== 64'd0)
      fail($sformatf("cal_ram not zero after BIST: %h", word));
    wait_status(1, 1'b0, 40, "hold-off after BIST");
    write_register(CONTROL, 32'h0);
    ring_idle(20);
    if (synth_pa_en !== 1'b0 && synth_tr !== 1'b0)
      $display("note: reply still running after keyer_en cleared");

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
