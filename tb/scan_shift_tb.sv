// ============================================================================
// scan_shift_tb.sv
// Scan shift of the stitched netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // ==========================================================================
  // Chains
  // ==========================================================================

  localparam int  CHAINS    = 4;
  localparam int  EXTRA     = 64;
  localparam real PERIOD_NS = 50.0;

  // Memory ports that the BIST enable check must be bound to
  localparam int MEMORY_PORTS = 16;

  int length [CHAINS];
  bit invert [CHAINS];
  int seed;
  int captures;

  function automatic void read_options();
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "SCAN-SHIFT FAIL no +length%0d for chain %0d", chain, chain);
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain]))
        $fatal(1, "SCAN-SHIFT FAIL no +invert%0d for chain %0d", chain, chain);
    end
    if (!$value$plusargs("pattern_seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("captures=%d", captures))
      captures = 4;
  endfunction

  // ==========================================================================
  // Design in shift mode
  // ==========================================================================

  logic       core_clk = 1'b0;
  logic       scan_en  = 1'b1;
  logic [3:0] scan_in;
  wire  [3:0] scan_out;
  wire        synth_clk;
  wire [11:0] synth_word;
  wire        synth_load;
  wire        synth_key;
  wire        synth_tr;
  wire        synth_pa_en;
  wire        ring_dout;

  always #(PERIOD_NS / 2.0) core_clk = ~core_clk;

  // The other clock pins are held low; test_mode feeds core_clk to their
  // domains. core_rst_n stays high, because in test mode it resets every
  // domain directly.
  racon_top dut (
    .adc_clk     (1'b0),
    .adc_iq      (1'b0),
    .adc_data    (12'd0),
    .core_clk    (core_clk),
    .core_rst_n  (1'b1),
    .ring_clk    (1'b0),
    .ring_rst_n  (1'b1),
    .ring_din    (1'b0),
    .ring_latch  (1'b0),
    .ring_dout   (ring_dout),
    .synth_clk   (synth_clk),
    .synth_word  (synth_word),
    .synth_load  (synth_load),
    .synth_key   (synth_key),
    .synth_tr    (synth_tr),
    .synth_pa_en (synth_pa_en),
    .synth_lock  (1'b0),
    .test_mode   (1'b1),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Patterns
  // ==========================================================================

  // One xorshift generator a chain, so that crossed chains differ
  bit pattern [CHAINS][$];

  function automatic int unsigned xorshift(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  task automatic make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int unsigned state;
      state = 32'h9E37_79B9 * (chain + 1) ^ seed;
      if (state == 0)
        state = 1;
      for (int index = 0; index < length[chain] + EXTRA; index++)
        pattern[chain].push_back(xorshift(state) >> 31);
    end
  endtask

  // Bits after the pattern come from another generator, so that a chain
  // one flop short or long cannot match by chance
  int unsigned filler_state = 32'h1234_5678;

  function automatic bit scan_bit(input int chain, input int index);
    if (index < pattern[chain].size())
      return pattern[chain][index];
    return xorshift(filler_state) >> 31;
  endfunction

  // ==========================================================================
  // Memory BIST enables
  // ==========================================================================

  // Every chain flop takes arbitrary values in shift and capture, the BIST
  // enables and the memory enables among them, so the relation that the
  // memories need in operation is not claimed here. The check is bound all
  // the same and its tallies are reported.
  initial bist_enable_check_pkg::claimed = 1'b0;

  function automatic void report_enables(input string phase);
    $display("SCAN-SHIFT BIST-ENABLE %s: %0d ports bound, %0d armed, %0d enable changes, %0d beside an access, %0d with an unknown pin",
             phase, bist_enable_check_pkg::ports_bound, bist_enable_check_pkg::ports_armed,
             bist_enable_check_pkg::changes, bist_enable_check_pkg::violations, bist_enable_check_pkg::unknown);
  endfunction

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  int mismatches [CHAINS];
  int compared   [CHAINS];

  initial begin
    int cycles;
    int longest;
    bit any_failed;

    read_options();
    make_patterns();
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      compared[chain]   = 0;
      if (length[chain] + EXTRA + length[chain] - 1 > cycles)
        cycles = length[chain] + EXTRA + length[chain] - 1;
    end

    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = scan_bit(chain, 0);

    // Edge n takes bit n into the first flop, so after edge n the chain
    // output shows bit n - length + 1. Inputs change at the falling edge.
    for (int edge_index = 0; edge_index < cycles; edge_index++) begin
      @(posedge core_clk);
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int bit_index;
        bit_index = edge_index - length[chain] + 1;
        if (bit_index >= 0 && bit_index < length[chain] + EXTRA) begin
          logic expected;
          expected = pattern[chain][bit_index] ^ invert[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 5)
              $display("SCAN-SHIFT chain %0d bit %0d: expected %b, scan_out %b at %.1f ns",
                       chain, bit_index, expected, scan_out[chain], $realtime);
            mismatches[chain]++;
          end
        end
        scan_in[chain] = scan_bit(chain, edge_index + 1);
      end
    end

    report_enables("shift");

    // Captures between full loads of random bits, not compared
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (length[chain] > longest)
        longest = length[chain];
    for (int pattern_index = 0; pattern_index < captures; pattern_index++) begin
      for (int edge_index = 0; edge_index <= longest; edge_index++) begin
        @(negedge core_clk);
        scan_in = 4'($urandom);
        scan_en = (edge_index != longest);
      end
      @(negedge core_clk);
      scan_en = 1'b1;
    end
    report_enables($sformatf("shift and %0d captures", captures));

    // +unload shifts the captured state out, one line a chain, so that a
    // timed run can be held against a zero-delay one
    if ($test$plusargs("unload")) begin
      string unloaded [CHAINS];
      for (int edge_index = 0; edge_index < longest; edge_index++) begin
        for (int chain = 0; chain < CHAINS; chain++)
          if (edge_index < length[chain])
            unloaded[chain] = {unloaded[chain], $sformatf("%b", scan_out[chain])};
        scan_in = 4'd0;
        @(negedge core_clk);
      end
      for (int chain = 0; chain < CHAINS; chain++)
        $display("SCAN-SHIFT UNLOAD chain %0d %s", chain, unloaded[chain]);
    end

    any_failed = 1'b0;
    if (bist_enable_check_pkg::ports_bound != MEMORY_PORTS) begin
      $display("SCAN-SHIFT BIST-ENABLE check bound to %0d of %0d memory ports",
               bist_enable_check_pkg::ports_bound, MEMORY_PORTS);
      any_failed = 1'b1;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN-SHIFT chain %0d: %0d flops, %s, %0d bits compared, %0d mismatches",
               chain, length[chain], invert[chain] ? "inverting" : "not inverting",
               compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] != length[chain] + EXTRA)
        any_failed = 1'b1;
    end
    if (any_failed)
      $error("SCAN-SHIFT FAIL after %0d shift cycles", cycles);
    else
      $display("SCAN-SHIFT PASS %0d chains, %0d shift cycles at %.0f ns", CHAINS, cycles, PERIOD_NS);
    $finish;
  end

endmodule
