// ============================================================================
// bist_memory_fault.sv
// Stuck-at read data bit on a chosen memory
// ============================================================================

`timescale 1ns/1ps

// With +memory_fault=ADDRESS (hex), bit BIT of the read data of one memory
// macro is held at 1 while the word at ADDRESS is on its outputs.
// +fault_memory=NAME chooses the memory: code_ram (the default) or dl_ram_0.
// The force acts on the macro's own output pins, so the same fault reaches
// the collar in the RTL and in every netlist.
package bist_memory_fault_pkg;

  function automatic bit chosen(input string memory);
    string name;
    if (!$value$plusargs("fault_memory=%s", name))
      name = "code_ram";
    return name == memory;
  endfunction

  function automatic bit contains(input string path, input string piece);
    for (int start = 0; start + piece.len() <= path.len(); start++)
      if (path.substr(start, start + piece.len() - 1) == piece)
        return 1'b1;
    return 1'b0;
  endfunction

endpackage

// Read port watch
// The outputs change only on a read, so the fault follows the last read
// address and is lifted when another word is read. Both are applied at the
// falling edge, away from the rising edge at which the collar samples.
module bist_memory_fault_watch (
  input  logic       active,
  input  logic [7:0] target,
  input  logic       clk,
  input  logic       bist_clk,
  input  logic       bist_enable,
  input  logic       memory_enable,
  input  logic       read_enable,
  input  logic [7:0] address,
  input  logic       bist_memory_enable,
  input  logic       bist_read_enable,
  input  logic [7:0] bist_address,
  output logic       stuck
);

  logic       port_clk;
  logic       port_read;
  logic [7:0] port_address;

  assign port_clk     = bist_enable ? bist_clk : clk;
  assign port_read    = bist_enable ? (bist_memory_enable && bist_read_enable) : (memory_enable && read_enable);
  assign port_address = bist_enable ? bist_address : address;

  logic read_seen = 1'b0;
  logic hit;

  initial stuck = 1'b0;

  always @(posedge port_clk) begin
    if (port_read === 1'b1) begin
      read_seen <= 1'b1;
      hit       <= port_address === target;
    end
  end

  always @(negedge port_clk) begin
    if (active && read_seen) begin
      stuck     <= hit;
      read_seen <= 1'b0;
    end
  end

endmodule

// ============================================================================
// code_ram, port A of the 256 x 16 macro
// ============================================================================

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
  logic       stuck;

  initial begin
    active = bist_memory_fault_pkg::chosen("code_ram") && $value$plusargs("memory_fault=%h", target);
    if (active)
      $display("MEMORY-FAULT %m: read data bit %0d stuck at 1 at address %02h", BIT, target);
  end

  bist_memory_fault_watch u_watch (
    .active             (active),
    .target             (target),
    .clk                (clk),
    .bist_clk           (bist_clk),
    .bist_enable        (bist_enable),
    .memory_enable      (memory_enable),
    .read_enable        (read_enable),
    .address            (address),
    .bist_memory_enable (bist_memory_enable),
    .bist_read_enable   (bist_read_enable),
    .bist_address       (bist_address),
    .stuck              (stuck)
  );

  always @(stuck) begin
    if (stuck)
      force RM_IHPSG13_1P_256x16_c2_bm_bist.A_DOUT[BIT] = 1'b1;
    else
      release RM_IHPSG13_1P_256x16_c2_bm_bist.A_DOUT[BIT];
  end

endmodule

// ============================================================================
// dl_ram_0, port B of the two-port 256 x 32 macro
// ============================================================================

// The two-port macro also holds dl_ram 1 to 3, hist_ram and state_ram, so
// the fault is armed only in the instance whose path names dl_ram[0]. RTL
// and netlists keep that name on the macro.
module bist_memory_fault_b #(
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
  logic       stuck;

  initial begin
    active = bist_memory_fault_pkg::chosen("dl_ram_0")
             && bist_memory_fault_pkg::contains($sformatf("%m"), "dl_ram[0].")
             && $value$plusargs("memory_fault=%h", target);
    if (active)
      $display("MEMORY-FAULT %m: port B read data bit %0d stuck at 1 at address %02h", BIT, target);
  end

  bist_memory_fault_watch u_watch (
    .active             (active),
    .target             (target),
    .clk                (clk),
    .bist_clk           (bist_clk),
    .bist_enable        (bist_enable),
    .memory_enable      (memory_enable),
    .read_enable        (read_enable),
    .address            (address),
    .bist_memory_enable (bist_memory_enable),
    .bist_read_enable   (bist_read_enable),
    .bist_address       (bist_address),
    .stuck              (stuck)
  );

  always @(stuck) begin
    if (stuck)
      force RM_IHPSG13_2P_256x32_c2_bm_bist.B_DOUT[BIT] = 1'b1;
    else
      release RM_IHPSG13_2P_256x32_c2_bm_bist.B_DOUT[BIT];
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

// dl_ram_0 is BIST_RESULT index 0
bind RM_IHPSG13_2P_256x32_c2_bm_bist bist_memory_fault_b #(.BIT(5)) u_bist_memory_fault_b (
  .clk                (B_CLK),
  .bist_clk           (B_BIST_CLK),
  .bist_enable        (B_BIST_EN),
  .memory_enable      (B_MEN),
  .read_enable        (B_REN),
  .address            (B_ADDR),
  .bist_memory_enable (B_BIST_MEN),
  .bist_read_enable   (B_BIST_REN),
  .bist_address       (B_BIST_ADDR)
);
