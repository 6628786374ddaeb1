// ============================================================================
// handshake_sink.sv
// Acknowledge side of a four-phase handshake
// ============================================================================

module handshake_sink (
  input  logic clk,
  input  logic rst_n,
  input  logic req,
  input  logic complete,
  output logic ack,
  output logic pending,
  output logic present
);

  logic req_synced;

  sync_2ff u_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (req),
    .data_out (req_synced)
  );

  // pending is level-based, so a request that is still up after a reset of
  // this side is served again with the data that the other side holds.
  assign pending = req_synced & ~ack;
  assign present = req_synced;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else if (!req_synced) begin
      ack <= 1'b0;
    end else if (complete) begin
      ack <= 1'b1;
    end
  end

endmodule
