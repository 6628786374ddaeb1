// ============================================================================
// bist_enable_check.sv
// No memory access beside a BIST enable change
// ============================================================================

`timescale 1ns/1ps

package bist_enable_check_pkg;

  // Tallies over every bound port
  int ports_bound = 0;
  int ports_armed = 0;
  int changes     = 0;
  int violations  = 0;
  int unknown     = 0;

  // A bench whose mode does not claim the relation (scan shift and capture)
  // clears this, so that violations are counted instead of failing the run.
  bit claimed = 1'b1;

  // The chip bench runs its clocks before the first reset, when a random
  // start can move the enables, so there the check waits for that reset.
`ifdef BIST_ENABLE_CHECK
  bit reset_seen = 1'b0;
`else
  bit reset_seen = 1'b1;
`endif

endpackage

module bist_enable_check #(
  parameter string PORT = "A"
) (
  input logic clk,
  input logic bist_enable,
  input logic memory_enable,
  input logic bist_memory_enable
);

  import bist_enable_check_pkg::*;

  string where;

  initial begin
    where = $sformatf("%m");
    ports_bound++;
    $display("BIST-ENABLE check bound to %s, port %s", where, PORT);
  end

  // ==========================================================================
  // Relation
  // ==========================================================================

  // An access is either memory enable of the port high at an edge, selected
  // or not, because the macro datasheet asks for both to be low in the cycle
  // before and after the BIST enable changes. An unknown level counts as an
  // access, and an enable that turns unknown as a change.
  //
  // The check starts at the first edge after the chip's first reset with the
  // enable low and no access; before it the pins hold their power-up values.
  logic armed = 1'b0;
  logic enable_before;
  logic access_before;

  always @(posedge clk) begin
    logic  access_now;
    string side;
    access_now = (memory_enable !== 1'b0) || (bist_memory_enable !== 1'b0);

    if (armed && bist_enable !== enable_before) begin
      changes++;
      if ($isunknown({bist_enable, enable_before, memory_enable, bist_memory_enable}))
        unknown++;
      if (access_now || access_before) begin
        violations++;
        side = access_before ? "before" : "after";
        if (claimed)
          $error("BIST-ENABLE FAIL %s: %s_BIST_EN %b to %b with an access at the edge %s (%s_MEN %b, %s_BIST_MEN %b)",
                 where, PORT, enable_before, bist_enable, side, PORT, memory_enable, PORT, bist_memory_enable);
      end
    end

    if (!armed && reset_seen && bist_enable === 1'b0 && !access_now) begin
      armed = 1'b1;
      ports_armed++;
    end

    enable_before = bist_enable;
    access_before = access_now;
  end

endmodule

// ============================================================================
// Binding to the memory macros
// ============================================================================

// The macros are bound by module name, so that the check runs on the kit's
// models in the RTL and in every netlist, where the wrappers are gone.
bind RM_IHPSG13_1P_64x64_c2_bm_bist bist_enable_check #(.PORT("A")) u_bist_enable_check_a (
  .clk (A_CLK), .bist_enable (A_BIST_EN), .memory_enable (A_MEN), .bist_memory_enable (A_BIST_MEN)
);

bind RM_IHPSG13_1P_256x64_c2_bm_bist bist_enable_check #(.PORT("A")) u_bist_enable_check_a (
  .clk (A_CLK), .bist_enable (A_BIST_EN), .memory_enable (A_MEN), .bist_memory_enable (A_BIST_MEN)
);

bind RM_IHPSG13_1P_256x32_c2_bm_bist bist_enable_check #(.PORT("A")) u_bist_enable_check_a (
  .clk (A_CLK), .bist_enable (A_BIST_EN), .memory_enable (A_MEN), .bist_memory_enable (A_BIST_MEN)
);

bind RM_IHPSG13_1P_256x16_c2_bm_bist bist_enable_check #(.PORT("A")) u_bist_enable_check_a (
  .clk (A_CLK), .bist_enable (A_BIST_EN), .memory_enable (A_MEN), .bist_memory_enable (A_BIST_MEN)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist bist_enable_check #(.PORT("A")) u_bist_enable_check_a (
  .clk (A_CLK), .bist_enable (A_BIST_EN), .memory_enable (A_MEN), .bist_memory_enable (A_BIST_MEN)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist bist_enable_check #(.PORT("B")) u_bist_enable_check_b (
  .clk (B_CLK), .bist_enable (B_BIST_EN), .memory_enable (B_MEN), .bist_memory_enable (B_BIST_MEN)
);

`ifdef BIST_ENABLE_CHECK

// First reset of the chip bench
module bist_enable_reset_watch (
  input logic core_rst_n
);

  initial begin
    @(negedge core_rst_n);
    bist_enable_check_pkg::reset_seen = 1'b1;
  end

endmodule

bind racon_tb bist_enable_reset_watch u_bist_enable_reset_watch (.core_rst_n (core_rst_n));

`endif
