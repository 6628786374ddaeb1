// ============================================================================
// tune_lookup.sv
// Calibration memory lookups for retunes and descriptors
// ============================================================================

module tune_lookup (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_hold,

  input  logic        retune_req,
  input  logic [4:0]  retune_bin,
  input  logic [2:0]  retune_frac,

  input  logic        key_lookup_req,
  input  logic [4:0]  key_lookup_bin,
  input  logic [2:0]  key_lookup_frac,
  output logic        key_lookup_grant,

  input  logic        desc_lookup_req,
  input  logic [7:0]  desc_lookup_address,
  output logic        desc_lookup_grant,

  output logic        cal_en,
  output logic [7:0]  cal_addr,
  input  logic [31:0] cal_rdata,

  output logic        retune_word_valid,
  output logic        key_word_valid,
  output logic        desc_word_valid,
  output logic [11:0] lookup_word
);

  // ==========================================================================
  // Arbitration
  // ==========================================================================

  // The retune is on the latency path and always wins. The keyer's lookup
  // and the descriptor queue hold their requests until granted.
  logic bist_hold_delayed;
  logic blocked;
  logic retune_grant;

  assign blocked           = bist_hold | bist_hold_delayed;
  assign retune_grant      = retune_req & ~blocked;
  assign key_lookup_grant  = key_lookup_req & ~retune_req & ~blocked;
  assign desc_lookup_grant = desc_lookup_req & ~key_lookup_req & ~retune_req & ~blocked;

  assign cal_en   = retune_grant | key_lookup_grant | desc_lookup_grant;
  assign cal_addr = retune_req     ? {retune_bin, retune_frac}
                  : key_lookup_req ? {key_lookup_bin, key_lookup_frac}
                  :                  desc_lookup_address;

  // ==========================================================================
  // Read data owner, two cycles behind the grant
  // ==========================================================================

  logic [2:0] owner_issued;
  logic [2:0] owner_returning;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_hold_delayed <= 1'b0;
      owner_issued      <= 3'b000;
      owner_returning   <= 3'b000;
    end else begin
      bist_hold_delayed <= bist_hold;
      owner_issued      <= {desc_lookup_grant, key_lookup_grant, retune_grant};
      owner_returning   <= owner_issued;
    end
  end

  assign retune_word_valid = owner_returning[0];
  assign key_word_valid    = owner_returning[1];
  assign desc_word_valid   = owner_returning[2];
  assign lookup_word       = cal_rdata[11:0];

endmodule
