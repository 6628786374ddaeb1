// ============================================================================
// sram_2p.sv
// Two-port 256x32 memory wrapper with BIST collar
// ============================================================================

module sram_2p (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_hold,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic [7:0]  bist_command,
  output logic        bist_fail,
  output logic [7:0]  bist_fail_address
);

  // ==========================================================================
  // Enable qualification
  // ==========================================================================

  // Sampled, not reset, so that reset and bist_hold remove the enables at a
  // clock edge of the memory instead of in the middle of an access.
  logic allow;

  always_ff @(posedge clk) begin
    allow <= rst_n & ~bist_hold;
  end

  logic write_enable;
  logic read_enable;

  assign write_enable = wr_en & allow;
  assign read_enable  = rd_en & allow;

  // ==========================================================================
  // BIST collar
  // ==========================================================================

  logic        bist_enable;
  logic [7:0]  bist_address;
  logic        bist_write;
  logic        bist_read;
  logic [31:0] bist_data;

  bist_collar #(
    .DEPTH (256),
    .WIDTH (32)
  ) u_collar (
    .clk          (clk),
    .rst_n        (rst_n),
    .command      (bist_command),
    .read_data    (rd_data),
    .bist_enable  (bist_enable),
    .bist_address (bist_address),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_data    (bist_data),
    .fail         (bist_fail),
    .fail_address (bist_fail_address)
  );

  // ==========================================================================
  // Macro, port A writes and port B reads
  // ==========================================================================

  logic [31:0] macro_read_data;
  logic [31:0] macro_unused_data;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (write_enable),
    .A_WEN       (1'b1),
    .A_REN       (1'b0),
    .A_ADDR      (wr_addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_unused_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_write),
    .A_BIST_WEN  (1'b1),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (bist_data),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (read_enable),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (rd_addr),
    .B_DIN       ({32{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_read_data),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_enable),
    .B_BIST_MEN  (bist_read),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b1),
    .B_BIST_ADDR (bist_address),
    .B_BIST_DIN  ({32{1'b0}}),
    .B_BIST_BM   ({32{1'b1}})
  );

  // Read data register at the pins, no logic in front of it
  always_ff @(posedge clk) begin
    rd_data <= macro_read_data;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  same_address_read_write : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(write_enable && read_enable && (wr_addr == rd_addr))
  );

endmodule
