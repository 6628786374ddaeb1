// ============================================================================
// pfb_filter.sv
// Polyphase filter, one branch per cycle
// ============================================================================

module pfb_filter #(
  parameter int TAPS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 sample_valid,
  input  logic [11:0]          sample_i,
  input  logic [11:0]          sample_q,
  input  logic                 cfg_coef_bank,
  input  logic                 clear_req,
  input  logic                 bist_hold,
  output logic                 clear_busy,
  output logic                 frame_start,
  output logic                 idle,
  output logic                 dl_wr_en,
  output logic [7:0]           dl_wr_addr,
  output logic [31:0]          dl_wr_data,
  output logic                 dl_rd_en,
  output logic [TAPS*8-1:0]    dl_rd_addr,
  input  logic [TAPS*32-1:0]   dl_rd_data,
  output logic                 coef_en,
  output logic [5:0]           coef_addr,
  input  logic [63:0]          coef_rdata,
  output logic                 fft_valid,
  output logic                 fft_first,
  output logic [17:0]          fft_re,
  output logic [17:0]          fft_im
);

  localparam int PAIRS = (TAPS + 1) / 2;

  // ==========================================================================
  // Delay-line write and clear
  // ==========================================================================

  logic        clearing;
  logic [7:0]  clear_address;
  logic [7:0]  write_pointer;
  logic [3:0]  sample_count;
  logic        accept;
  logic        frame_done;
  logic        write_load;
  logic        write_clk;
  logic [23:0] write_sample;

  assign accept     = sample_valid & ~clearing & ~clear_req & ~bist_hold;
  assign frame_done = accept & (sample_count == 4'd15);
  assign write_load = accept | (clearing & ~bist_hold);

  // A clear cut short by bist_hold is not resumed, because a new clear_req
  // always follows the end of the hold.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing      <= 1'b0;
      clear_address <= '0;
      write_pointer <= '0;
      sample_count  <= '0;
    end else if (clear_req) begin
      clearing      <= 1'b1;
      clear_address <= '0;
      write_pointer <= '0;
      sample_count  <= '0;
    end else if (bist_hold) begin
      clearing <= 1'b0;
    end else begin
      if (clearing) begin
        clear_address <= clear_address + 8'd1;
        clearing      <= (clear_address != 8'd255);
      end
      if (accept) begin
        write_pointer <= write_pointer + 8'd1;
        sample_count  <= sample_count + 4'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dl_wr_en   <= 1'b0;
      dl_wr_addr <= '0;
    end else begin
      dl_wr_en   <= write_load;
      dl_wr_addr <= clearing ? clear_address : write_pointer;
    end
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_sample <= clearing ? 24'd0 : {sample_q, sample_i};
  end

  assign dl_wr_data = {8'd0, write_sample};
  assign clear_busy = clearing;

  // ==========================================================================
  // Branch scheduling
  // ==========================================================================

  logic       halt;
  logic       active;
  logic       pending;
  logic [7:0] pending_base;
  logic [7:0] frame_base;
  logic       frame_bank;
  logic [4:0] branch;
  logic       launch;
  logic       issue;
  logic [7:0] issue_base;
  logic [4:0] issue_branch;
  logic [4:0] issue_index;
  logic       issue_bank;

  assign halt         = clear_req | bist_hold;
  assign launch       = pending & ~active;
  assign issue        = (active | pending) & ~halt;
  assign issue_base   = active ? frame_base : pending_base;
  assign issue_branch = active ? branch : 5'd0;
  assign issue_bank   = active ? frame_bank : cfg_coef_bank;
  assign issue_index  = {issue_branch[0], issue_branch[1], issue_branch[2], issue_branch[3], issue_branch[4]};

  // A frame that ends while the previous one is still being read waits in
  // pending and starts right after its branch 31, so frames reach the FFT
  // back to back at worst.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active  <= 1'b0;
      pending <= 1'b0;
      branch  <= '0;
    end else if (halt) begin
      active  <= 1'b0;
      pending <= 1'b0;
      branch  <= '0;
    end else begin
      pending <= frame_done | (pending & active);
      if (launch) begin
        active <= 1'b1;
        branch <= 5'd1;
      end else if (active) begin
        active <= (branch != 5'd31);
        branch <= branch + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_done) begin
      pending_base <= write_pointer;
    end
    if (launch) begin
      frame_base <= pending_base;
      frame_bank <= cfg_coef_bank;
    end
  end

  // ==========================================================================
  // Memory reads
  // ==========================================================================

  logic              read_first;
  logic              address_clk;
  logic [TAPS*8-1:0] read_address;
  logic [5:0]        coef_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dl_rd_en   <= 1'b0;
      read_first <= 1'b0;
    end else begin
      dl_rd_en   <= issue;
      read_first <= issue & launch;
    end
  end

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  // Tap k reads sample n0 - 32k - m
  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address <= '0;
      coef_address <= '0;
    end else begin
      for (int k = 0; k < TAPS; k++) begin
        read_address[8*k +: 8] <= issue_base - 8'(32 * k) - {3'd0, issue_index};
      end
      coef_address <= {issue_bank, issue_index};
    end
  end

  assign dl_rd_addr  = read_address;
  assign coef_en     = dl_rd_en;
  assign coef_addr   = coef_address;
  assign frame_start = launch & ~halt;

  // ==========================================================================
  // Pipeline control
  // ==========================================================================

  logic access_valid;
  logic access_first;
  logic data_valid;
  logic data_first;
  logic product_valid;
  logic product_first;
  logic partial_valid;
  logic partial_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid  <= 1'b0;
      access_first  <= 1'b0;
      data_valid    <= 1'b0;
      data_first    <= 1'b0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
      partial_valid <= 1'b0;
      partial_first <= 1'b0;
      fft_valid     <= 1'b0;
      fft_first     <= 1'b0;
    end else if (halt) begin
      access_valid  <= 1'b0;
      access_first  <= 1'b0;
      data_valid    <= 1'b0;
      data_first    <= 1'b0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
      partial_valid <= 1'b0;
      partial_first <= 1'b0;
      fft_valid     <= 1'b0;
      fft_first     <= 1'b0;
    end else begin
      access_valid  <= dl_rd_en;
      access_first  <= read_first;
      data_valid    <= access_valid;
      data_first    <= access_first;
      product_valid <= data_valid;
      product_first <= data_first;
      partial_valid <= product_valid;
      partial_first <= product_first;
      fft_valid     <= partial_valid;
      fft_first     <= partial_first;
    end
  end

  // ==========================================================================
  // Products
  // ==========================================================================

  logic                product_clk;
  logic signed [23:0]  product_re [TAPS];
  logic signed [23:0]  product_im [TAPS];

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (data_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int k = 0; k < TAPS; k++) begin
      product_re[k] <= $signed(coef_rdata[12*k +: 12]) * $signed(dl_rd_data[32*k +: 12]);
      product_im[k] <= $signed(coef_rdata[12*k +: 12]) * $signed(dl_rd_data[32*k+12 +: 12]);
    end
  end

  // ==========================================================================
  // Adder tree
  // ==========================================================================

  logic               partial_clk;
  logic signed [24:0] partial_re [PAIRS];
  logic signed [24:0] partial_im [PAIRS];
  logic signed [26:0] total_re;
  logic signed [26:0] total_im;
  logic               output_clk;

  clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    if (2 * p + 1 < TAPS) begin : g_two
      always_ff @(posedge partial_clk) begin
        partial_re[p] <= product_re[2*p] + product_re[2*p+1];
        partial_im[p] <= product_im[2*p] + product_im[2*p+1];
      end
    end else begin : g_one
      always_ff @(posedge partial_clk) begin
        partial_re[p] <= 25'(product_re[2*p]);
        partial_im[p] <= 25'(product_im[2*p]);
      end
    end
  end

  always_comb begin
    total_re = '0;
    total_im = '0;
    for (int p = 0; p < PAIRS; p++) begin
      total_re = total_re + 27'(partial_re[p]);
      total_im = total_im + 27'(partial_im[p]);
    end
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (partial_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // u = v >> 8 fits 18 bits for any coefficients
  always_ff @(posedge output_clk) begin
    fft_re <= total_re[25:8];
    fft_im <= total_im[25:8];
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  assign idle = ~(clearing | pending | active | dl_rd_en | access_valid | data_valid
                  | product_valid | partial_valid | fft_valid);

endmodule
