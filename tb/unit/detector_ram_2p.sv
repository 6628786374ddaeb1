// ============================================================================
// detector_ram_2p.sv
// Two-port memory model with two-cycle read latency
// ============================================================================

module detector_ram_2p (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        blocked,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data
);

  // Contents start unknown, as a macro does after power-up
  logic [31:0] memory [256];
  logic [31:0] macro_out;

  always_ff @(posedge clk) begin
    if (wr_en) begin
      memory[wr_addr] <= wr_data;
    end
    if (rd_en) begin
      macro_out <= memory[rd_addr];
    end
    rd_data <= macro_out;
  end

  // Checks once the chain is out of reset
  always @(posedge clk) begin
    if (rst_n) begin
      if (wr_en && rd_en && wr_addr == rd_addr) begin
        $error("two-port memory: both ports on address %0d in one cycle", wr_addr);
      end
      if (blocked && (wr_en || rd_en)) begin
        $error("two-port memory: access while blocked");
      end
      if ($isunknown(wr_en) || $isunknown(rd_en)) begin
        $error("two-port memory: enable unknown");
      end
    end
  end

endmodule
