// ============================================================================
// gate_delay_events.sv
// Reset pin edges printed for the timed netlist runs
// ============================================================================

`timescale 1ns/1ps

module gate_delay_events (
  input logic core_rst_n,
  input logic ring_rst_n
);

  always @(core_rst_n)
    $display("RESET-PIN core_rst_n %b at %.3f ns", core_rst_n, $realtime);

  always @(ring_rst_n)
    $display("RESET-PIN ring_rst_n %b at %.3f ns", ring_rst_n, $realtime);

endmodule

bind racon_tb gate_delay_events u_gate_delay_events (
  .core_rst_n (core_rst_n),
  .ring_rst_n (ring_rst_n)
);
