// ============================================================================
// fft_twiddle_eighth.sv
// Eighth-turn twiddles for the span-4 stage
// ============================================================================

module fft_twiddle_eighth #(
  parameter int WIDTH = 20
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    clear_req,
  input  logic                    in_valid,
  input  logic                    in_first,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  output logic                    out_valid,
  output logic                    out_first,
  output logic signed [WIDTH:0]   out_re,
  output logic signed [WIDTH:0]   out_im,
  output logic                    busy
);

  localparam int SCALED_WIDTH = WIDTH + 12;

  // ==========================================================================
  // Position
  // ==========================================================================

  logic [2:0] count;
  logic [2:0] position;
  logic [1:0] turn;

  assign position = in_first ? 3'd0 : count;
  assign turn     = position[2] ? position[1:0] : 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear_req) begin
      count <= '0;
    end else if (in_valid) begin
      count <= position + 3'd1;
    end
  end

  // ==========================================================================
  // Products by 724
  // ==========================================================================

  // W(4) = 724 - 724j and W(12) = -724 - 724j need one constant product per
  // part. W(12).im is formed from -(re + im) because rounding with >> is
  // not symmetric about zero.
  logic signed [WIDTH:0]          sum_ri;
  logic signed [WIDTH:0]          difference_ir;
  logic signed [WIDTH:0]          negative_sum;
  logic signed [WIDTH:0]          operand_re;
  logic signed [WIDTH:0]          operand_im;
  logic signed [SCALED_WIDTH-1:0] scaled_re;
  logic signed [SCALED_WIDTH-1:0] scaled_im;

  assign sum_ri        = in_re + in_im;
  assign difference_ir = in_im - in_re;
  assign negative_sum  = -in_re - in_im;

  assign operand_re = (turn == 2'd1) ? sum_ri : difference_ir;
  assign operand_im = (turn == 2'd1) ? difference_ir : negative_sum;

  assign scaled_re = operand_re * 12'sd724 + SCALED_WIDTH'(512);
  assign scaled_im = operand_im * 12'sd724 + SCALED_WIDTH'(512);

  // ==========================================================================
  // Selection
  // ==========================================================================

  logic signed [WIDTH:0] twiddled_re;
  logic signed [WIDTH:0] twiddled_im;

  always_comb begin
    case (turn)
      2'd0: begin
        twiddled_re = (WIDTH+1)'(in_re);
        twiddled_im = (WIDTH+1)'(in_im);
      end
      2'd2: begin
        twiddled_re = (WIDTH+1)'(in_im);
        twiddled_im = -(WIDTH+1)'(in_re);
      end
      default: begin
        twiddled_re = scaled_re[WIDTH+10:10];
        twiddled_im = scaled_im[WIDTH+10:10];
      end
    endcase
  end

  logic result_clk;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    out_re <= twiddled_re;
    out_im <= twiddled_im;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else if (clear_req) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_first <= in_first;
    end
  end

  assign busy = in_valid | out_valid;

endmodule
