// ============================================================================
// bin_magnitude.sv
// Magnitude estimate and 14-bit level code
// ============================================================================

module bin_magnitude (
  input  logic        clk,
  input  logic [22:0] re,
  input  logic [22:0] im,
  output logic [13:0] level
);

  // Absolute value without a carry chain: bit i of -x is x[i] XOR the OR of
  // the bits below it, and that OR is built as a prefix tree.
  function automatic logic [22:0] size_of(input logic [22:0] x);
    logic [22:0] below;
    below = {x[21:0], 1'b0};
    for (int span = 1; span < 23; span = span * 2) begin
      below = below | (below << span);
    end
    return x ^ ({23{x[22]}} & below);
  endfunction

  // Absolute values
  logic [22:0] re_size;
  logic [22:0] im_size;

  always_ff @(posedge clk) begin
    re_size <= size_of(re);
    im_size <= size_of(im);
  end

  // Comparison
  logic        re_larger;
  logic [22:0] re_size_late;
  logic [22:0] im_size_late;

  always_ff @(posedge clk) begin
    re_larger    <= re_size >= im_size;
    re_size_late <= re_size;
    im_size_late <= im_size;
  end

  // The level needs bits 25:9 of 8 * larger + 2 * smaller + smaller. The
  // three terms are compressed to two, and their low nine bits give only a
  // carry into the last stage.
  logic [22:0] larger;
  logic [22:0] smaller;
  logic [25:0] term_sum;
  logic [25:0] term_carry;
  logic [9:0]  low_sum;
  logic [16:0] sum_high;
  logic [16:0] carry_high;
  logic        low_carry;

  assign larger     = re_larger ? re_size_late : im_size_late;
  assign smaller    = re_larger ? im_size_late : re_size_late;
  assign term_sum   = {larger, 3'b000} ^ {2'b00, smaller, 1'b0} ^ {3'b000, smaller};
  assign term_carry = (({larger, 3'b000} & {2'b00, smaller, 1'b0})
                     | ({larger, 3'b000} & {3'b000, smaller})
                     | ({2'b00, smaller, 1'b0} & {3'b000, smaller})) << 1;
  assign low_sum    = {1'b0, term_sum[8:0]} + {1'b0, term_carry[8:0]};

  always_ff @(posedge clk) begin
    sum_high   <= term_sum[25:9];
    carry_high <= term_carry[25:9];
    low_carry  <= low_sum[9];
  end

  // Level code, saturated at 14 bits
  logic [17:0] scaled;

  assign scaled = {1'b0, sum_high} + {1'b0, carry_high} + {17'd0, low_carry};

  always_ff @(posedge clk) begin
    level <= (|scaled[17:14]) ? 14'h3FFF : scaled[13:0];
  end

endmodule
