// ============================================================================
// bondpad_70x70.v
// Behavioural view of the flow's bond pad
// ============================================================================

module bondpad_70x70 (
  input wire pad
);

endmodule
