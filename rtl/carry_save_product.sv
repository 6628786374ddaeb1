// ============================================================================
// carry_save_product.sv
// Registered product by an 8-bit factor, carry-save form
// ============================================================================

module carry_save_product #(
  parameter int WIDTH = 17
) (
  input  logic               clk,
  input  logic [WIDTH-1:0]   value,
  input  logic [7:0]         factor,
  output logic [WIDTH+7:0]   partial_sum,
  output logic [WIDTH+7:0]   partial_carry
);

  localparam int P = WIDTH + 8;

  // Partial products
  logic [P-1:0] row [8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      row[i] = factor[i] ? (P'(value) << i) : '0;
    end
  end

  // Three-to-two compression in four levels. No carry leaves the top bit,
  // because every partial total is below the product.
  function automatic logic [2*P-1:0] compress(input logic [P-1:0] a, input logic [P-1:0] b,
                                              input logic [P-1:0] c);
    logic [P-1:0] total;
    logic [P-1:0] carry;
    total = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, total};
  endfunction

  logic [2*P-1:0] level_a;
  logic [2*P-1:0] level_b;
  logic [2*P-1:0] level_c;
  logic [2*P-1:0] level_d;
  logic [2*P-1:0] level_e;
  logic [2*P-1:0] level_f;

  assign level_a = compress(row[0], row[1], row[2]);
  assign level_b = compress(row[3], row[4], row[5]);
  assign level_c = compress(level_a[P-1:0], level_a[2*P-1:P], level_b[P-1:0]);
  assign level_d = compress(level_b[2*P-1:P], row[6], row[7]);
  assign level_e = compress(level_c[P-1:0], level_c[2*P-1:P], level_d[P-1:0]);
  assign level_f = compress(level_e[P-1:0], level_e[2*P-1:P], level_d[2*P-1:P]);

  // The final addition is left to the next stage
  always_ff @(posedge clk) begin
    partial_sum   <= level_f[P-1:0];
    partial_carry <= level_f[2*P-1:P];
  end

endmodule
