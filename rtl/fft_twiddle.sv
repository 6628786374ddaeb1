// ============================================================================
// fft_twiddle.sv
// Pipelined twiddle multiplier for the wide stages
// ============================================================================

module fft_twiddle #(
  parameter int SPAN  = 8,
  parameter int WIDTH = 21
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

  localparam int SPAN_BITS     = $clog2(SPAN);
  localparam int PRODUCT_WIDTH = WIDTH + 12;

  // ==========================================================================
  // Twiddle table
  // ==========================================================================

  // W(k) = round(1024 cos(2 pi k / 32)) - j round(1024 sin(2 pi k / 32))
  function automatic logic signed [23:0] twiddle(input logic [3:0] k);
    case (k)
      4'd0:    twiddle = {12'sd1024,  12'sd0};
      4'd1:    twiddle = {12'sd1004, -12'sd200};
      4'd2:    twiddle = {12'sd946,  -12'sd392};
      4'd3:    twiddle = {12'sd851,  -12'sd569};
      4'd4:    twiddle = {12'sd724,  -12'sd724};
      4'd5:    twiddle = {12'sd569,  -12'sd851};
      4'd6:    twiddle = {12'sd392,  -12'sd946};
      4'd7:    twiddle = {12'sd200,  -12'sd1004};
      4'd8:    twiddle = {12'sd0,    -12'sd1024};
      4'd9:    twiddle = {-12'sd200, -12'sd1004};
      4'd10:   twiddle = {-12'sd392, -12'sd946};
      4'd11:   twiddle = {-12'sd569, -12'sd851};
      4'd12:   twiddle = {-12'sd724, -12'sd724};
      4'd13:   twiddle = {-12'sd851, -12'sd569};
      4'd14:   twiddle = {-12'sd946, -12'sd392};
      default: twiddle = {-12'sd1004, -12'sd200};
    endcase
  endfunction

  // ==========================================================================
  // Weight selection
  // ==========================================================================

  // The weight of the next input is looked up one cycle early and held in
  // weight_re and weight_im. Only the first input of a frame arrives
  // unannounced, and it always takes W(0).
  logic [4:0]         count;
  logic [4:0]         position;
  logic [4:0]         next_position;
  logic [3:0]         next_k;
  logic [23:0]        next_weight;
  logic signed [11:0] weight_re;
  logic signed [11:0] weight_im;
  logic signed [11:0] use_re;
  logic signed [11:0] use_im;

  assign position      = in_first ? 5'd0 : count;
  assign next_position = position + 5'd1;
  assign next_k        = 4'(next_position[SPAN_BITS-1:0]) << (4 - SPAN_BITS);
  assign next_weight   = next_position[SPAN_BITS] ? twiddle(next_k) : twiddle(4'd0);
  assign use_re        = in_first ? 12'sd1024 : weight_re;
  assign use_im        = in_first ? 12'sd0 : weight_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear_req) begin
      count <= '0;
    end else if (in_valid) begin
      count <= next_position;
    end
  end

  // ==========================================================================
  // Products
  // ==========================================================================

  logic                            product_clk;
  logic                            product_valid;
  logic                            product_first;
  logic signed [PRODUCT_WIDTH-1:0] product_rr;
  logic signed [PRODUCT_WIDTH-1:0] product_ii;
  logic signed [PRODUCT_WIDTH-1:0] product_ri;
  logic signed [PRODUCT_WIDTH-1:0] product_ir;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    weight_re  <= next_weight[23:12];
    weight_im  <= next_weight[11:0];
    product_rr <= in_re * use_re;
    product_ii <= in_im * use_im;
    product_ri <= in_re * use_im;
    product_ir <= in_im * use_re;
  end

  // ==========================================================================
  // Rounded sums
  // ==========================================================================

  logic                          result_clk;
  logic signed [PRODUCT_WIDTH:0] rounded_re;
  logic signed [PRODUCT_WIDTH:0] rounded_im;

  assign rounded_re = product_rr - product_ii + (PRODUCT_WIDTH+1)'(512);
  assign rounded_im = product_ri + product_ir + (PRODUCT_WIDTH+1)'(512);

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    out_re <= rounded_re[WIDTH+10:10];
    out_im <= rounded_im[WIDTH+10:10];
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      out_valid     <= 1'b0;
      out_first     <= 1'b0;
    end else if (clear_req) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      out_valid     <= 1'b0;
      out_first     <= 1'b0;
    end else begin
      product_valid <= in_valid;
      product_first <= in_first;
      out_valid     <= product_valid;
      out_first     <= product_first;
    end
  end

  assign busy = in_valid | product_valid | out_valid;

endmodule
