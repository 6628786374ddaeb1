// ============================================================================
// synth_port.sv
// Half-rate clock and synthesizer output registers
// ============================================================================

module synth_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        synth_lock,

  input  logic        load_strobe,
  input  logic [11:0] load_word,
  input  logic        key,
  input  logic        tr,
  input  logic        pa_en,
  output logic [11:0] port_word,
  output logic        lock_sync,

  output logic [11:0] synth_word,
  output logic        synth_load,
  output logic        synth_key,
  output logic        synth_tr,
  output logic        synth_pa_en,
  output logic        half_clk
);

  // ==========================================================================
  // Divided clock
  // ==========================================================================

  logic half_div;
  logic core_half_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_div <= 1'b0;
    end else begin
      half_div <= ~half_div;
    end
  end

  clock_mux u_half_clk_mux (
    .functional_clk (half_div),
    .test_clk       (clk),
    .test_mode      (test_mode),
    .clk_out        (core_half_clk)
  );

  assign half_clk = core_half_clk;

  // ==========================================================================
  // Staging in the core domain
  // ==========================================================================

  // The staging registers change only at core edges where the half-rate
  // clock falls, so the output registers take them a full core cycle away
  // from any change. A load is staged for one half-rate cycle and the word
  // then holds.
  logic        falling_edge_next;
  logic        load_pending;
  logic        stage_load;
  logic [11:0] stage_word;
  logic        stage_key;
  logic        stage_tr;
  logic        stage_pa_en;

  assign falling_edge_next = half_div;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_word    <= 12'd0;
      load_pending <= 1'b0;
      stage_load   <= 1'b0;
      stage_word   <= 12'd0;
      stage_key    <= 1'b0;
      stage_tr     <= 1'b0;
      stage_pa_en  <= 1'b0;
    end else begin
      if (load_strobe) begin
        port_word <= load_word;
      end
      if (falling_edge_next) begin
        load_pending <= 1'b0;
        stage_load   <= load_pending | load_strobe;
        stage_word   <= load_strobe ? load_word : port_word;
        stage_key    <= key;
        stage_tr     <= tr;
        stage_pa_en  <= pa_en;
      end else if (load_strobe) begin
        load_pending <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Output registers on the half-rate clock
  // ==========================================================================

  always_ff @(posedge core_half_clk or negedge rst_n) begin
    if (!rst_n) begin
      synth_word  <= 12'd0;
      synth_load  <= 1'b0;
      synth_key   <= 1'b0;
      synth_tr    <= 1'b0;
      synth_pa_en <= 1'b0;
    end else begin
      synth_word  <= stage_word;
      synth_load  <= stage_load;
      synth_key   <= stage_key;
      synth_tr    <= stage_tr;
      synth_pa_en <= stage_pa_en;
    end
  end

  // ==========================================================================
  // Lock synchronizer
  // ==========================================================================

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_lock_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (synth_lock),
    .data_out (lock_sync)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Loads at least two half-rate cycles apart
  loads_apart : assert property (
    @(posedge clk) disable iff (!rst_n)
    !load_strobe || (!load_pending && !stage_load)
  );

endmodule
