// ============================================================================
// bist_memory_fault.sv
// Stuck-at read data bit on the code memory
// ============================================================================

`timescale 1ns/1ps

// With +memory_fault=ADDRESS (hex), bit BIT of the read data of the code
// memory macro is held at 1 while the word at ADDRESS is on its outputs.
// The force acts on the macro's own output pins, so the same fault reaches
// the collar in the RTL and in every netlist.
module bist_memory_fault #(
  parameter int BIT = 5
) (
  input logic       clk,
  input logic       bist_clk,
  input logic       bist_enable,
  input logic       memory_enable,
  input logic       read_enable,
  input logic [7:0] address,
  input logic       bist_memory_enable,
  input logic       bist_read_enable,
  input logic [7:0] bist_address
);

  bit         active;
  logic [7:0] target;

  initial begin
    active = $value$plusargs("memory_fault=%h", target);
    if (active)
      $display("MEMORY-FAULT %m: read data bit %0d stuck at 1 at address %02h", BIT, target);
  end

  // Port selection
  logic       port_clk;
  logic       port_read;
  logic [7:0] port_address;

  assign port_clk     = bist_enable ? bist_clk : clk;
  assign port_read    = bist_enable ? (bist_memory_enable && bist_read_enable) : (memory_enable && read_enable);
  assign port_address = bist_enable ? bist_address : address;

  // The outputs change only on a read, so the force follows the last read
  // address and is released when another word is read. Both are applied at
  // the falling edge, away from the rising edge at which the collar samples.
  logic read_seen = 1'b0;
  logic hit;

  always @(posedge port_clk) begin
    if (port_read === 1'b1) begin
      read_seen <= 1'b1;
      hit       <= port_address === target;
    end
  end

  always @(negedge port_clk) begin
    if (active && read_seen) begin
      if (hit)
        force RM_IHPSG13_1P_256x16_c2_bm_bist.A_DOUT[BIT] = 1'b1;
      else
        release RM_IHPSG13_1P_256x16_c2_bm_bist.A_DOUT[BIT];
      read_seen <= 1'b0;
    end
  end

endmodule

// The 256 x 16 macro holds code_ram alone (BIST_RESULT index 10)
bind RM_IHPSG13_1P_256x16_c2_bm_bist bist_memory_fault #(.BIT(5)) u_bist_memory_fault (
  .clk                (A_CLK),
  .bist_clk           (A_BIST_CLK),
  .bist_enable        (A_BIST_EN),
  .memory_enable      (A_MEN),
  .read_enable        (A_REN),
  .address            (A_ADDR),
  .bist_memory_enable (A_BIST_MEN),
  .bist_read_enable   (A_BIST_REN),
  .bist_address       (A_BIST_ADDR)
);
