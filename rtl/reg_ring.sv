// ============================================================================
// reg_ring.sv
// Register ring shift register and register map
// ============================================================================

module reg_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ring_din,
  input  logic        ring_latch,
  output logic        ring_dout,
  output logic [76:0] cfg_word,
  output logic        cfg_changed,
  output logic        mem_launch,
  output logic        mem_write,
  output logic [1:0]  mem_select,
  output logic [7:0]  mem_address,
  output logic [63:0] mem_wdata,
  input  logic        mem_busy,
  input  logic        mem_done,
  input  logic [63:0] mem_rdata,
  output logic        bist_launch,
  input  logic        bist_ready,
  input  logic        core_reset,
  input  logic        holdoff,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [24:0] bist_result,
  input  logic [31:0] log_status,
  input  logic [23:0] frame_count,
  input  logic        lock_timeout_event,
  input  logic        overflow_event
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [7:0]  ADDR_ID            = 8'h00;
  localparam logic [7:0]  ADDR_CONTROL       = 8'h01;
  localparam logic [7:0]  ADDR_FLOOR_K       = 8'h02;
  localparam logic [7:0]  ADDR_PEAK_FRACTION = 8'h03;
  localparam logic [7:0]  ADDR_WIDTH_LIMITS  = 8'h04;
  localparam logic [7:0]  ADDR_START_DELAY   = 8'h05;
  localparam logic [7:0]  ADDR_LOCK_TIMEOUT  = 8'h06;
  localparam logic [7:0]  ADDR_LOCK_BLANK    = 8'h07;
  localparam logic [7:0]  ADDR_CODE_START    = 8'h08;
  localparam logic [7:0]  ADDR_STATUS        = 8'h10;
  localparam logic [7:0]  ADDR_BIST_RESULT   = 8'h11;
  localparam logic [7:0]  ADDR_LOG_STATUS    = 8'h12;
  localparam logic [7:0]  ADDR_FRAME_COUNT   = 8'h13;
  localparam logic [7:0]  ADDR_STICKY_CLEAR  = 8'h14;
  localparam logic [7:0]  ADDR_BIST_CONTROL  = 8'h18;
  localparam logic [7:0]  ADDR_MEM_SELECT    = 8'h20;
  localparam logic [7:0]  ADDR_MEM_ADDRESS   = 8'h21;
  localparam logic [7:0]  ADDR_MEM_WDATA_LO  = 8'h22;
  localparam logic [7:0]  ADDR_MEM_WDATA_HI  = 8'h23;
  localparam logic [7:0]  ADDR_MEM_READ      = 8'h24;
  localparam logic [7:0]  ADDR_MEM_RDATA_LO  = 8'h25;
  localparam logic [7:0]  ADDR_MEM_RDATA_HI  = 8'h26;

  localparam logic [31:0] ID_VALUE           = 32'h5241_4301;
  localparam logic [1:0]  SELECT_LOG         = 2'd3;

  // ==========================================================================
  // Shift register and execution
  // ==========================================================================

  logic [40:0] frame;
  logic        write;
  logic [7:0]  address;
  logic [31:0] data;
  logic [31:0] read_value;

  assign write     = ring_latch & frame[40];
  assign address   = frame[39:32];
  assign data      = frame[31:0];
  assign ring_dout = frame[40];

  // The answer replaces the data field; write and address bits stay
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame <= '0;
    end else if (ring_latch) begin
      frame[31:0] <= read_value;
    end else begin
      frame <= {frame[39:0], ring_din};
    end
  end

  // Arguments carry every input, so simulation re-evaluates each use
  function automatic logic hit(input logic execute, input logic [7:0] actual,
                               input logic [7:0] target);
    return execute && (actual == target);
  endfunction

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  logic [2:0]  control;
  logic [7:0]  floor_k;
  logic [7:0]  peak_fraction;
  logic [4:0]  width_min;
  logic [4:0]  width_max;
  logic [15:0] start_delay;
  logic [15:0] lock_timeout;
  logic [7:0]  lock_blank;
  logic [7:0]  code_start;

  logic [2:0]  control_next;
  logic [7:0]  floor_k_next;
  logic [7:0]  peak_fraction_next;
  logic [4:0]  width_min_next;
  logic [4:0]  width_max_next;
  logic [15:0] start_delay_next;
  logic [15:0] lock_timeout_next;
  logic [7:0]  lock_blank_next;
  logic [7:0]  code_start_next;

  assign cfg_changed = write && (address >= ADDR_CONTROL) && (address <= ADDR_CODE_START);

  assign control_next       = hit(write, address, ADDR_CONTROL)       ? data[2:0]  : control;
  assign floor_k_next       = hit(write, address, ADDR_FLOOR_K)       ? data[7:0]  : floor_k;
  assign peak_fraction_next = hit(write, address, ADDR_PEAK_FRACTION) ? data[7:0]  : peak_fraction;
  assign width_min_next     = hit(write, address, ADDR_WIDTH_LIMITS)  ? data[4:0]  : width_min;
  assign width_max_next     = hit(write, address, ADDR_WIDTH_LIMITS)  ? data[12:8] : width_max;
  assign start_delay_next   = hit(write, address, ADDR_START_DELAY)   ? data[15:0] : start_delay;
  assign lock_timeout_next  = hit(write, address, ADDR_LOCK_TIMEOUT)  ? data[15:0] : lock_timeout;
  assign lock_blank_next    = hit(write, address, ADDR_LOCK_BLANK)    ? data[7:0]  : lock_blank;
  assign code_start_next    = hit(write, address, ADDR_CODE_START)    ? data[7:0]  : code_start;

  // Gates of registers with a reset also open during reset, so that the
  // reset value is clocked in even where the reset has no falling edge.
  logic config_clk;

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (cfg_changed | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      control       <= 3'd0;
      floor_k       <= 8'd0;
      peak_fraction <= 8'd0;
      width_min     <= 5'd1;
      width_max     <= 5'd31;
      start_delay   <= 16'd0;
      lock_timeout  <= 16'h0100;
      lock_blank    <= 8'h20;
      code_start    <= 8'd0;
    end else begin
      control       <= control_next;
      floor_k       <= floor_k_next;
      peak_fraction <= peak_fraction_next;
      width_min     <= width_min_next;
      width_max     <= width_max_next;
      start_delay   <= start_delay_next;
      lock_timeout  <= lock_timeout_next;
      lock_blank    <= lock_blank_next;
      code_start    <= code_start_next;
    end
  end

  assign cfg_word = {code_start, lock_blank, lock_timeout, start_delay,
                     width_max, width_min, peak_fraction, floor_k, control};

  // ==========================================================================
  // Memory window registers
  // ==========================================================================

  logic [31:0] wdata_lo;
  logic [31:0] wdata_hi;
  logic [1:0]  select_next;
  logic [7:0]  address_next;
  logic [31:0] wdata_lo_next;
  logic [31:0] wdata_hi_next;
  logic        wdata_load;
  logic        wdata_clk;

  assign select_next   = hit(write, address, ADDR_MEM_SELECT)   ? data[1:0] : mem_select;
  assign wdata_lo_next = hit(write, address, ADDR_MEM_WDATA_LO) ? data      : wdata_lo;
  assign wdata_hi_next = hit(write, address, ADDR_MEM_WDATA_HI) ? data      : wdata_hi;
  assign wdata_load    = hit(write, address, ADDR_MEM_WDATA_LO)
                       | hit(write, address, ADDR_MEM_WDATA_HI);

  // A ring write to MEM_ADDRESS wins over the increment of a completion
  always_comb begin
    if (hit(write, address, ADDR_MEM_ADDRESS)) begin
      address_next = data[7:0];
    end else if (mem_done) begin
      address_next = mem_address + 8'd1;
    end else begin
      address_next = mem_address;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_select  <= '0;
      mem_address <= '0;
    end else begin
      mem_select  <= select_next;
      mem_address <= address_next;
    end
  end

  clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (wdata_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      wdata_lo <= '0;
      wdata_hi <= '0;
    end else begin
      wdata_lo <= wdata_lo_next;
      wdata_hi <= wdata_hi_next;
    end
  end

  // ==========================================================================
  // Launches and refusals
  // ==========================================================================

  // log_ram is read-only through the window, so a write to it never leaves
  // the ring and sets no status bit.
  logic write_request;
  logic read_request;
  logic mem_request;
  logic bist_request;
  logic refused;
  logic overrun;

  assign write_request = hit(write, address, ADDR_MEM_WDATA_HI) && (mem_select != SELECT_LOG);
  assign read_request  = hit(write, address, ADDR_MEM_READ);
  assign mem_request   = write_request | read_request;
  assign bist_request  = hit(write, address, ADDR_BIST_CONTROL) && data[0];

  assign refused     = (mem_request | bist_request) & core_reset;
  assign overrun     = mem_request & ~core_reset & mem_busy;
  assign mem_launch  = mem_request & ~core_reset & ~mem_busy;
  assign mem_write   = write_request;
  assign mem_wdata   = {wdata_hi_next, wdata_lo};
  assign bist_launch = bist_request & ~core_reset & bist_ready;

  // ==========================================================================
  // Sticky status bits
  // ==========================================================================

  logic [3:0] sticky;
  logic [3:0] sticky_set;
  logic [3:0] sticky_clear;

  assign sticky_set   = {overrun, refused, overflow_event, lock_timeout_event};
  assign sticky_clear = hit(write, address, ADDR_STICKY_CLEAR) ? data[8:5] : 4'd0;

  // A cause in the same cycle as the clear leaves the bit set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= '0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_set;
    end
  end

  // ==========================================================================
  // Read after write
  // ==========================================================================

  logic [31:0] status_word;

  assign status_word = {23'd0, sticky, mem_busy, bist_done, bist_busy, holdoff, core_reset};

  always_comb begin
    case (address)
      ADDR_ID:            read_value = ID_VALUE;
      ADDR_CONTROL:       read_value = {29'd0, control_next};
      ADDR_FLOOR_K:       read_value = {24'd0, floor_k_next};
      ADDR_PEAK_FRACTION: read_value = {24'd0, peak_fraction_next};
      ADDR_WIDTH_LIMITS:  read_value = {19'd0, width_max_next, 3'd0, width_min_next};
      ADDR_START_DELAY:   read_value = {16'd0, start_delay_next};
      ADDR_LOCK_TIMEOUT:  read_value = {16'd0, lock_timeout_next};
      ADDR_LOCK_BLANK:    read_value = {24'd0, lock_blank_next};
      ADDR_CODE_START:    read_value = {24'd0, code_start_next};
      ADDR_STATUS:        read_value = status_word;
      ADDR_BIST_RESULT:   read_value = {7'd0, bist_result};
      ADDR_LOG_STATUS:    read_value = log_status;
      ADDR_FRAME_COUNT:   read_value = {8'd0, frame_count};
      ADDR_MEM_SELECT:    read_value = {30'd0, select_next};
      ADDR_MEM_ADDRESS:   read_value = {24'd0, address_next};
      ADDR_MEM_WDATA_LO:  read_value = wdata_lo_next;
      ADDR_MEM_WDATA_HI:  read_value = wdata_hi_next;
      ADDR_MEM_RDATA_LO:  read_value = mem_rdata[31:0];
      ADDR_MEM_RDATA_HI:  read_value = mem_rdata[63:32];
      default:            read_value = 32'd0;
    endcase
  end

endmodule
