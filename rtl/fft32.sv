// ============================================================================
// fft32.sv
// Streaming 32-point decimation-in-time FFT
// ============================================================================

module fft32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear_req,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [17:0] in_re,
  input  logic [17:0] in_im,
  output logic        out_valid,
  output logic [4:0]  out_bin,
  output logic        out_last,
  output logic [22:0] out_re,
  output logic [22:0] out_im,
  output logic        idle
);

  // ==========================================================================
  // Stage 1, span 1
  // ==========================================================================

  logic               valid_1;
  logic               first_1;
  logic signed [18:0] re_1;
  logic signed [18:0] im_1;
  logic               busy_1;

  fft_stage #(
    .SPAN     (1),
    .IN_WIDTH (18),
    .WIDTH    (19)
  ) u_stage_1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear_req (clear_req),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_re     (in_re),
    .in_im     (in_im),
    .out_valid (valid_1),
    .out_first (first_1),
    .out_last  (),
    .out_index (),
    .out_re    (re_1),
    .out_im    (im_1),
    .busy      (busy_1)
  );

  // ==========================================================================
  // Stage 2, span 2
  // ==========================================================================

  logic               valid_2;
  logic               first_2;
  logic signed [19:0] re_2;
  logic signed [19:0] im_2;
  logic               busy_2;

  fft_stage #(
    .SPAN     (2),
    .IN_WIDTH (19),
    .WIDTH    (20),
    .ROTATE   (1'b1)
  ) u_stage_2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear_req (clear_req),
    .in_valid  (valid_1),
    .in_first  (first_1),
    .in_re     (re_1),
    .in_im     (im_1),
    .out_valid (valid_2),
    .out_first (first_2),
    .out_last  (),
    .out_index (),
    .out_re    (re_2),
    .out_im    (im_2),
    .busy      (busy_2)
  );

  // ==========================================================================
  // Stage 3, span 4
  // ==========================================================================

  logic               valid_3t;
  logic               first_3t;
  logic signed [20:0] re_3t;
  logic signed [20:0] im_3t;
  logic               busy_3t;
  logic               valid_3;
  logic               first_3;
  logic signed [20:0] re_3;
  logic signed [20:0] im_3;
  logic               busy_3;

  fft_twiddle_eighth #(
    .WIDTH (20)
  ) u_twiddle_3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear_req (clear_req),
    .in_valid  (valid_2),
    .in_first  (first_2),
    .in_re     (re_2),
    .in_im     (im_2),
    .out_valid (valid_3t),
    .out_first (first_3t),
    .out_re    (re_3t),
    .out_im    (im_3t),
    .busy      (busy_3t)
  );

  fft_stage #(
    .SPAN     (4),
    .IN_WIDTH (21),
    .WIDTH    (21)
  ) u_stage_3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear_req (clear_req),
    .in_valid  (valid_3t),
    .in_first  (first_3t),
    .in_re     (re_3t),
    .in_im     (im_3t),
    .out_valid (valid_3),
    .out_first (first_3),
    .out_last  (),
    .out_index (),
    .out_re    (re_3),
    .out_im    (im_3),
    .busy      (busy_3)
  );

  // ==========================================================================
  // Stage 4, span 8
  // ==========================================================================

  logic               valid_4t;
  logic               first_4t;
  logic signed [21:0] re_4t;
  logic signed [21:0] im_4t;
  logic               busy_4t;
  logic               valid_4;
  logic               first_4;
  logic signed [21:0] re_4;
  logic signed [21:0] im_4;
  logic               busy_4;

  fft_twiddle #(
    .SPAN  (8),
    .WIDTH (21)
  ) u_twiddle_4 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear_req (clear_req),
    .in_valid  (valid_3),
    .in_first  (first_3),
    .in_re     (re_3),
    .in_im     (im_3),
    .out_valid (valid_4t),
    .out_first (first_4t),
    .out_re    (re_4t),
    .out_im    (im_4t),
    .busy      (busy_4t)
  );

  fft_stage #(
    .SPAN     (8),
    .IN_WIDTH (22),
    .WIDTH    (22)
  ) u_stage_4 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear_req (clear_req),
    .in_valid  (valid_4t),
    .in_first  (first_4t),
    .in_re     (re_4t),
    .in_im     (im_4t),
    .out_valid (valid_4),
    .out_first (first_4),
    .out_last  (),
    .out_index (),
    .out_re    (re_4),
    .out_im    (im_4),
    .busy      (busy_4)
  );

  // ==========================================================================
  // Stage 5, span 16
  // ==========================================================================

  logic               valid_5t;
  logic               first_5t;
  logic signed [22:0] re_5t;
  logic signed [22:0] im_5t;
  logic               busy_5t;
  logic               busy_5;

  fft_twiddle #(
    .SPAN  (16),
    .WIDTH (22)
  ) u_twiddle_5 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear_req (clear_req),
    .in_valid  (valid_4),
    .in_first  (first_4),
    .in_re     (re_4),
    .in_im     (im_4),
    .out_valid (valid_5t),
    .out_first (first_5t),
    .out_re    (re_5t),
    .out_im    (im_5t),
    .busy      (busy_5t)
  );

  // Slot p carries X[(p + 16) mod 32] and is the bin number
  fft_stage #(
    .SPAN             (16),
    .IN_WIDTH         (23),
    .WIDTH            (23),
    .DIFFERENCE_FIRST (1'b1)
  ) u_stage_5 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear_req (clear_req),
    .in_valid  (valid_5t),
    .in_first  (first_5t),
    .in_re     (re_5t),
    .in_im     (im_5t),
    .out_valid (out_valid),
    .out_first (),
    .out_last  (out_last),
    .out_index (out_bin),
    .out_re    (out_re),
    .out_im    (out_im),
    .busy      (busy_5)
  );

  assign idle = ~(busy_1 | busy_2 | busy_3t | busy_3 | busy_4t | busy_4 | busy_5t | busy_5);

endmodule
