// ============================================================================
// bin_fraction.sv
// Two-bit restoring divider for bin interpolation
// ============================================================================

module bin_fraction (
  input  logic        clk,
  input  logic [13:0] left,
  input  logic [13:0] centre,
  input  logic [13:0] right,
  output logic [2:0]  fraction
);

  // Difference and sum of the neighbours
  logic [13:0] spread;
  logic [15:0] total;
  logic        falling;
  logic        empty;

  always_ff @(posedge clk) begin
    spread  <= (right >= left) ? right - left : left - right;
    total   <= {2'b00, left} + {2'b00, centre} + {2'b00, right};
    falling <= right < left;
    empty   <= (left | centre | right) == 14'd0;
  end

  // First quotient bit, 4a >= 2d, and the divisor times three for the
  // second step after a subtraction
  logic        high;
  logic [13:0] spread_late;
  logic [15:0] total_late;
  logic [17:0] total_triple;
  logic        falling_late;
  logic        empty_late;

  always_ff @(posedge clk) begin
    high         <= {2'b00, spread, 1'b0} >= {1'b0, total};
    spread_late  <= spread;
    total_late   <= total;
    total_triple <= {1'b0, total, 1'b0} + {2'b00, total};
    falling_late <= falling;
    empty_late   <= empty;
  end

  // Second quotient bit for either first bit, then the fraction code. After
  // a first bit of 1 the remainder 4a - 2d is compared with d, that is 4a
  // with 3d.
  logic       low;
  logic [1:0] quotient;

  assign low      = high ? ({2'b00, spread_late, 2'b00} >= total_triple)
                         : ({spread_late, 2'b00} >= total_late);
  assign quotient = empty_late ? 2'd0 : {high, low};
  assign fraction = falling_late ? 3'd4 - {1'b0, quotient} : 3'd4 + {1'b0, quotient};

endmodule
