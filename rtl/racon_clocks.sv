// ============================================================================
// racon_clocks.sv
// Test clock muxes and reset synchronizers
// ============================================================================

module racon_clocks (
  input  logic core_clk,
  input  logic adc_clk_pin,
  input  logic ring_clk_pin,
  input  logic core_rst_n,
  input  logic ring_rst_n,
  input  logic test_mode,
  output logic adc_clk,
  output logic ring_clk,
  output logic core_rst_sync_n,
  output logic adc_rst_sync_n,
  output logic ring_rst_sync_n
);

  // ==========================================================================
  // Clock muxes
  // ==========================================================================

  clock_mux u_adc_clk_mux (
    .functional_clk (adc_clk_pin),
    .test_clk       (core_clk),
    .test_mode      (test_mode),
    .clk_out        (adc_clk)
  );

  clock_mux u_ring_clk_mux (
    .functional_clk (ring_clk_pin),
    .test_clk       (core_clk),
    .test_mode      (test_mode),
    .clk_out        (ring_clk)
  );

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  // In test mode the ring domain also takes core_rst_n, so that one pin
  // resets every flip-flop on the scan chains.
  logic ring_reset_source_n;

  reset_mux u_ring_reset_mux (
    .functional_rst_n (ring_rst_n),
    .test_rst_n       (core_rst_n),
    .test_mode        (test_mode),
    .rst_n_out        (ring_reset_source_n)
  );

  reset_sync u_core_rst_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_rst_sync_n)
  );

  reset_sync u_adc_rst_sync (
    .clk         (adc_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (adc_rst_sync_n)
  );

  reset_sync u_ring_rst_sync (
    .clk         (ring_clk),
    .async_rst_n (ring_reset_source_n),
    .test_mode   (test_mode),
    .sync_rst_n  (ring_rst_sync_n)
  );

endmodule
