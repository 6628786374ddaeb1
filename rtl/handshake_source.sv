// ============================================================================
// handshake_source.sv
// Request side of a four-phase handshake
// ============================================================================

module handshake_source (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic ack,
  output logic req,
  output logic ready,
  output logic done
);

  logic ack_synced;

  sync_2ff u_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (ack),
    .data_out (ack_synced)
  );

  // A new request waits until the previous acknowledge has fallen
  assign ready = ~req & ~ack_synced;
  assign done  = req & ack_synced;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req <= 1'b0;
    end else if (start && ready) begin
      req <= 1'b1;
    end else if (ack_synced) begin
      req <= 1'b0;
    end
  end

endmodule
