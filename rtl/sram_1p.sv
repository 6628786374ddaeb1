// ============================================================================
// sram_1p.sv
// Single-port memory wrapper with ring window and BIST
// ============================================================================

module sram_1p #(
  parameter int DEPTH = 256,
  parameter int WIDTH = 32
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     bist_hold,
  input  logic                     en,
  input  logic                     we,
  input  logic [$clog2(DEPTH)-1:0] addr,
  input  logic [WIDTH-1:0]         wdata,
  output logic [WIDTH-1:0]         rdata,
  input  logic                     win_req,
  input  logic                     win_we,
  input  logic [$clog2(DEPTH)-1:0] win_addr,
  input  logic [WIDTH-1:0]         win_wdata,
  output logic                     win_done,
  output logic [WIDTH-1:0]         win_rdata,
  input  logic [7:0]               bist_command,
  output logic                     bist_fail,
  output logic [7:0]               bist_fail_address
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);

  // ==========================================================================
  // Enable qualification
  // ==========================================================================

  // Sampled, not reset, so that reset and bist_hold remove the enables at a
  // clock edge of the memory instead of in the middle of an access.
  logic allow;

  always_ff @(posedge clk) begin
    allow <= rst_n & ~bist_hold;
  end

  // ==========================================================================
  // Ring window in free cycles
  // ==========================================================================

  // served stays set from the issue until the requester drops win_req, so
  // that one request makes exactly one access.
  logic       served;
  logic       window_issue;
  logic [1:0] window_pipe;

  assign window_issue = win_req & ~served & ~en & allow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      served      <= 1'b0;
      window_pipe <= '0;
    end else begin
      served      <= win_req & (served | window_issue);
      window_pipe <= {window_pipe[0], window_issue};
    end
  end

  assign win_done  = window_pipe[1];
  assign win_rdata = rdata;

  // ==========================================================================
  // Functional port
  // ==========================================================================

  logic                    macro_enable;
  logic                    macro_write;
  logic [ADDRESS_BITS-1:0] macro_address;
  logic [WIDTH-1:0]        macro_write_data;

  assign macro_enable     = (en & allow) | window_issue;
  assign macro_write      = en ? we : win_we;
  assign macro_address    = en ? addr : win_addr;
  assign macro_write_data = en ? wdata : win_wdata;

  // ==========================================================================
  // BIST collar
  // ==========================================================================

  logic                    bist_enable;
  logic [ADDRESS_BITS-1:0] bist_address;
  logic                    bist_write;
  logic                    bist_read;
  logic [WIDTH-1:0]        bist_data;

  bist_collar #(
    .DEPTH (DEPTH),
    .WIDTH (WIDTH)
  ) u_collar (
    .clk          (clk),
    .rst_n        (rst_n),
    .command      (bist_command),
    .read_data    (rdata),
    .bist_enable  (bist_enable),
    .bist_address (bist_address),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_data    (bist_data),
    .fail         (bist_fail),
    .fail_address (bist_fail_address)
  );

  // ==========================================================================
  // Macro
  // ==========================================================================

  logic [WIDTH-1:0] macro_read_data;

  if (DEPTH == 64 && WIDTH == 64) begin : g_macro
    RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (macro_enable),
      .A_WEN       (macro_write),
      .A_REN       (~macro_write),
      .A_ADDR      (macro_address),
      .A_DIN       (macro_write_data),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_read_data),
      .A_BM        ({WIDTH{1'b1}}),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_enable),
      .A_BIST_MEN  (bist_write | bist_read),
      .A_BIST_WEN  (bist_write),
      .A_BIST_REN  (bist_read),
      .A_BIST_ADDR (bist_address),
      .A_BIST_DIN  (bist_data),
      .A_BIST_BM   ({WIDTH{1'b1}})
    );
  end else if (DEPTH == 256 && WIDTH == 64) begin : g_macro
    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (macro_enable),
      .A_WEN       (macro_write),
      .A_REN       (~macro_write),
      .A_ADDR      (macro_address),
      .A_DIN       (macro_write_data),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_read_data),
      .A_BM        ({WIDTH{1'b1}}),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_enable),
      .A_BIST_MEN  (bist_write | bist_read),
      .A_BIST_WEN  (bist_write),
      .A_BIST_REN  (bist_read),
      .A_BIST_ADDR (bist_address),
      .A_BIST_DIN  (bist_data),
      .A_BIST_BM   ({WIDTH{1'b1}})
    );
  end else if (DEPTH == 256 && WIDTH == 32) begin : g_macro
    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (macro_enable),
      .A_WEN       (macro_write),
      .A_REN       (~macro_write),
      .A_ADDR      (macro_address),
      .A_DIN       (macro_write_data),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_read_data),
      .A_BM        ({WIDTH{1'b1}}),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_enable),
      .A_BIST_MEN  (bist_write | bist_read),
      .A_BIST_WEN  (bist_write),
      .A_BIST_REN  (bist_read),
      .A_BIST_ADDR (bist_address),
      .A_BIST_DIN  (bist_data),
      .A_BIST_BM   ({WIDTH{1'b1}})
    );
  end else if (DEPTH == 256 && WIDTH == 16) begin : g_macro
    RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (macro_enable),
      .A_WEN       (macro_write),
      .A_REN       (~macro_write),
      .A_ADDR      (macro_address),
      .A_DIN       (macro_write_data),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_read_data),
      .A_BM        ({WIDTH{1'b1}}),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_enable),
      .A_BIST_MEN  (bist_write | bist_read),
      .A_BIST_WEN  (bist_write),
      .A_BIST_REN  (bist_read),
      .A_BIST_ADDR (bist_address),
      .A_BIST_DIN  (bist_data),
      .A_BIST_BM   ({WIDTH{1'b1}})
    );
  end

  // Read data register at the pins, no logic in front of it
  always_ff @(posedge clk) begin
    rdata <= macro_read_data;
  end

endmodule
