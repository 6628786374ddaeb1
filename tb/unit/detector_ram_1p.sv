// ============================================================================
// detector_ram_1p.sv
// Single-port memory model with two-cycle read latency
// ============================================================================

module detector_ram_1p #(
  parameter int DEPTH = 256,
  parameter int WIDTH = 32
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     blocked,
  input  logic                     en,
  input  logic                     we,
  input  logic [$clog2(DEPTH)-1:0] addr,
  input  logic [WIDTH-1:0]         wdata,
  output logic [WIDTH-1:0]         rdata
);

  logic [WIDTH-1:0] memory [DEPTH];
  logic [WIDTH-1:0] macro_out;

  always_ff @(posedge clk) begin
    if (en && we) begin
      memory[addr] <= wdata;
    end
    if (en && !we) begin
      macro_out <= memory[addr];
    end
    rdata <= macro_out;
  end

  // Checks once the chain is out of reset
  always @(posedge clk) begin
    if (rst_n) begin
      if (blocked && en) begin
        $error("single-port memory: access while blocked");
      end
      if ($isunknown(en)) begin
        $error("single-port memory: enable unknown");
      end
    end
  end

endmodule
