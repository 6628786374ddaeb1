// ============================================================================
// bin_buffer.sv
// Thirty-two-entry shift buffer between detector passes
// ============================================================================

module bin_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             push,
  input  logic             pop,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // Every push or pop shifts by one place, so the last 32 pushes always lie
  // in order with the oldest at entry 0. A frame must be popped only after
  // its last push, and the next frame's pushes must not start before its
  // first pop unless each lands in a pop cycle.
  logic             shift_clk;
  logic [WIDTH-1:0] entry [32];

  clock_gate u_gate (
    .clk         (clk),
    .enable      (push | pop),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    for (int i = 0; i < 31; i++) begin
      entry[i] <= entry[i + 1];
    end
    entry[31] <= data_in;
  end

  assign data_out = entry[0];

endmodule
