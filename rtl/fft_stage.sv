// ============================================================================
// fft_stage.sv
// Radix-2 single-delay-feedback butterfly stage
// ============================================================================

module fft_stage #(
  parameter int SPAN             = 1,
  parameter int IN_WIDTH         = 18,
  parameter int WIDTH            = 19,
  parameter bit ROTATE           = 1'b0,
  parameter bit DIFFERENCE_FIRST = 1'b0
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       clear_req,
  input  logic                       in_valid,
  input  logic                       in_first,
  input  logic signed [IN_WIDTH-1:0] in_re,
  input  logic signed [IN_WIDTH-1:0] in_im,
  output logic                       out_valid,
  output logic                       out_first,
  output logic                       out_last,
  output logic [4:0]                 out_index,
  output logic signed [WIDTH-1:0]    out_re,
  output logic signed [WIDTH-1:0]    out_im,
  output logic                       busy
);

  localparam int SPAN_BITS = $clog2(SPAN);

  // ==========================================================================
  // Input position
  // ==========================================================================

  logic [4:0] count;
  logic [4:0] position;
  logic       second_half;
  logic       rotate_now;

  assign position    = in_first ? 5'd0 : count;
  assign second_half = in_valid & position[SPAN_BITS];
  assign rotate_now  = ROTATE & position[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear_req) begin
      count <= '0;
    end else if (in_valid) begin
      count <= position + 5'd1;
    end
  end

  // ==========================================================================
  // Feedback delay
  // ==========================================================================

  // The delay shifts on every cycle in which it holds a live value, so an
  // entry always leaves exactly SPAN cycles after it entered. stored_valid
  // marks the entries that are results still to be sent.
  logic                    shift_enable;
  logic                    feedback_clk;
  logic [SPAN-1:0]         stored_valid;
  logic signed [WIDTH-1:0] feedback_re [SPAN];
  logic signed [WIDTH-1:0] feedback_im [SPAN];
  logic signed [WIDTH-1:0] head_re;
  logic signed [WIDTH-1:0] head_im;
  logic signed [WIDTH-1:0] tail_re;
  logic signed [WIDTH-1:0] tail_im;
  logic                    tail_valid;

  assign shift_enable = in_valid | (|stored_valid);
  assign tail_re      = feedback_re[SPAN-1];
  assign tail_im      = feedback_im[SPAN-1];
  assign tail_valid   = stored_valid[SPAN-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_valid <= '0;
    end else if (clear_req) begin
      stored_valid <= '0;
    end else begin
      stored_valid <= SPAN'({stored_valid, second_half});
    end
  end

  clock_gate u_feedback_gate (
    .clk         (clk),
    .enable      (shift_enable),
    .test_enable (scan_en),
    .gated_clk   (feedback_clk)
  );

  always_ff @(posedge feedback_clk) begin
    feedback_re[0] <= head_re;
    feedback_im[0] <= head_im;
    for (int n = 1; n < SPAN; n++) begin
      feedback_re[n] <= feedback_re[n-1];
      feedback_im[n] <= feedback_im[n-1];
    end
  end

  // ==========================================================================
  // Butterfly
  // ==========================================================================

  logic signed [WIDTH-1:0] operand_re;
  logic signed [WIDTH-1:0] operand_im;
  logic signed [WIDTH-1:0] plus_re;
  logic signed [WIDTH-1:0] minus_re;
  logic signed [WIDTH-1:0] plus_im;
  logic signed [WIDTH-1:0] minus_im;
  logic signed [WIDTH-1:0] sum_re;
  logic signed [WIDTH-1:0] sum_im;
  logic signed [WIDTH-1:0] difference_re;
  logic signed [WIDTH-1:0] difference_im;
  logic signed [WIDTH-1:0] direct_re;
  logic signed [WIDTH-1:0] direct_im;

  // Multiplication by W(8) = -j is a swap of the parts with the sign folded
  // into the adders.
  assign operand_re = rotate_now ? WIDTH'(in_im) : WIDTH'(in_re);
  assign operand_im = rotate_now ? WIDTH'(in_re) : WIDTH'(in_im);

  assign plus_re  = tail_re + operand_re;
  assign minus_re = tail_re - operand_re;
  assign plus_im  = tail_im + operand_im;
  assign minus_im = tail_im - operand_im;

  assign sum_re        = plus_re;
  assign difference_re = minus_re;
  assign sum_im        = rotate_now ? minus_im : plus_im;
  assign difference_im = rotate_now ? plus_im : minus_im;

  // The last stage sends differences at once and delays the sums
  assign direct_re = DIFFERENCE_FIRST ? difference_re : sum_re;
  assign direct_im = DIFFERENCE_FIRST ? difference_im : sum_im;

  always_comb begin
    if (second_half) begin
      head_re = DIFFERENCE_FIRST ? sum_re : difference_re;
      head_im = DIFFERENCE_FIRST ? sum_im : difference_im;
    end else begin
      head_re = WIDTH'(in_re);
      head_im = WIDTH'(in_im);
    end
  end

  // ==========================================================================
  // Output
  // ==========================================================================

  logic       next_valid;
  logic       next_first;
  logic [4:0] next_index;
  logic       output_clk;

  assign next_valid = second_half | tail_valid;
  assign next_first = in_valid & (position == 5'(SPAN));
  assign next_index = next_first ? 5'd0 : out_index + 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last  <= 1'b0;
      out_index <= '0;
    end else if (clear_req) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last  <= 1'b0;
      out_index <= '0;
    end else begin
      out_valid <= next_valid;
      out_first <= next_first;
      out_last  <= next_valid & (next_index == 5'd31);
      if (next_valid) begin
        out_index <= next_index;
      end
    end
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (next_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_re <= second_half ? direct_re : tail_re;
    out_im <= second_half ? direct_im : tail_im;
  end

  assign busy = in_valid | (|stored_valid) | out_valid;

endmodule
