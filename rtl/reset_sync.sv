// ============================================================================
// reset_sync.sv
// Reset synchronizer with test bypass
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Test mode takes the pin directly so that scan controls every reset. The
  // bypass is a kit cell, because synthesis otherwise merges the pin into the
  // synchronized output and the raw reset reaches every register
  sg13g2_mux2_1 u_cell (
    .A0 (stage2),
    .A1 (async_rst_n),
    .S  (test_mode),
    .X  (sync_rst_n)
  );

endmodule
