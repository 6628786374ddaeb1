// ============================================================================
// ring_tb.sv
// Register ring, bridge and memory windows with the PDK models
// ============================================================================

`timescale 1ns/1ps

module ring_tb;

  localparam realtime RING_HALF = 25.0;
  localparam realtime CORE_HALF = 3.5714;

  localparam int SELECT_COEF = 0;
  localparam int SELECT_CAL  = 1;
  localparam int SELECT_CODE = 2;
  localparam int SELECT_LOG  = 3;

  // Configuration registers with reset values and implemented bits
  localparam int CONFIG_COUNT = 8;
  localparam logic [7:0]  CONFIG_ADDRESS [CONFIG_COUNT] = '{8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08};
  localparam logic [31:0] CONFIG_RESET   [CONFIG_COUNT] = '{32'h0, 32'h0, 32'h0, 32'h1F01, 32'h0, 32'h100, 32'h20, 32'h0};
  localparam logic [31:0] CONFIG_MASK    [CONFIG_COUNT] = '{32'h7, 32'hFF, 32'hFF, 32'h1F1F, 32'hFFFF, 32'hFFFF, 32'hFF, 32'hFF};

  int errors = 0;

  task automatic fail(input string text);
    $display("BENCH FAIL %s at %0t", text, $realtime);
    errors++;
  endtask

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic ring_clk = 1'b0;
  logic clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic rst_n = 1'b1;
  logic scan_en = 1'b0;

  always #(RING_HALF) ring_clk = ~ring_clk;
  always #(CORE_HALF) clk = ~clk;

  // Synchronized releases, as racon_clocks makes them
  logic [1:0] ring_rst_pipe;
  logic [1:0] core_rst_pipe;
  logic       ring_rst_sync_n;
  logic       core_rst_sync_n;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) ring_rst_pipe <= '0;
    else             ring_rst_pipe <= {ring_rst_pipe[0], 1'b1};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) core_rst_pipe <= '0;
    else        core_rst_pipe <= {core_rst_pipe[0], 1'b1};
  end

  assign ring_rst_sync_n = ring_rst_pipe[1];
  assign core_rst_sync_n = core_rst_pipe[1];

  // ==========================================================================
  // Ring and bridge
  // ==========================================================================

  logic        ring_din = 1'b0;
  logic        ring_latch = 1'b0;
  logic        ring_dout;
  logic [76:0] cfg_word;
  logic        cfg_changed;
  logic        mem_launch;
  logic        mem_write;
  logic [1:0]  mem_select;
  logic [7:0]  mem_address;
  logic [63:0] mem_wdata;
  logic        mem_busy;
  logic        mem_done;
  logic [63:0] mem_rdata;
  logic        bist_launch;
  logic        bist_ready;
  logic        ring_core_reset;
  logic        ring_holdoff;
  logic        ring_bist_busy;
  logic        ring_bist_done;
  logic [24:0] ring_bist_result;
  logic [31:0] ring_log_status;
  logic [23:0] ring_frame_count;
  logic        ring_lock_timeout_event;
  logic        ring_overflow_event;

  reg_ring u_ring (
    .clk                (ring_clk),
    .rst_n              (ring_rst_sync_n),
    .scan_en            (scan_en),
    .ring_din           (ring_din),
    .ring_latch         (ring_latch),
    .ring_dout          (ring_dout),
    .cfg_word           (cfg_word),
    .cfg_changed        (cfg_changed),
    .mem_launch         (mem_launch),
    .mem_write          (mem_write),
    .mem_select         (mem_select),
    .mem_address        (mem_address),
    .mem_wdata          (mem_wdata),
    .mem_busy           (mem_busy),
    .mem_done           (mem_done),
    .mem_rdata          (mem_rdata),
    .bist_launch        (bist_launch),
    .bist_ready         (bist_ready),
    .core_reset         (ring_core_reset),
    .holdoff            (ring_holdoff),
    .bist_busy          (ring_bist_busy),
    .bist_done          (ring_bist_done),
    .bist_result        (ring_bist_result),
    .log_status         (ring_log_status),
    .frame_count        (ring_frame_count),
    .lock_timeout_event (ring_lock_timeout_event),
    .overflow_event     (ring_overflow_event)
  );

  logic        frame_boundary = 1'b0;
  logic        cfg_detect_en;
  logic        cfg_coef_bank;
  logic        cfg_keyer_en;
  logic [7:0]  cfg_floor_k;
  logic [7:0]  cfg_peak_fraction;
  logic [4:0]  cfg_width_min;
  logic [4:0]  cfg_width_max;
  logic [15:0] cfg_start_delay;
  logic [15:0] cfg_lock_timeout;
  logic [7:0]  cfg_lock_blank;
  logic [7:0]  cfg_code_start;
  logic [3:0]  win_req;
  logic        win_we;
  logic [7:0]  win_addr;
  logic [63:0] win_wdata;
  logic [3:0]  win_done;
  logic [63:0] coef_win_rdata;
  logic [31:0] cal_win_rdata;
  logic [15:0] code_win_rdata;
  logic [63:0] log_win_rdata;
  logic        bist_start;
  logic        holdoff = 1'b0;
  logic        bist_busy = 1'b0;
  logic        bist_done = 1'b0;
  logic [24:0] bist_result = '0;
  logic [7:0]  log_wr_ptr = '0;
  logic [23:0] log_count = '0;
  logic [23:0] frame_count = '0;
  logic        lock_timeout_pulse = 1'b0;
  logic        overflow_manual = 1'b0;
  logic        overflow_storm_pulse = 1'b0;
  logic        overflow_pulse;

  assign overflow_pulse = overflow_manual | overflow_storm_pulse;

  cfg_bridge u_bridge (
    .ring_clk                (ring_clk),
    .ring_rst_n              (ring_rst_sync_n),
    .cfg_word                (cfg_word),
    .cfg_changed             (cfg_changed),
    .mem_launch              (mem_launch),
    .mem_write               (mem_write),
    .mem_select              (mem_select),
    .mem_address             (mem_address),
    .mem_wdata               (mem_wdata),
    .mem_busy                (mem_busy),
    .mem_done                (mem_done),
    .mem_rdata               (mem_rdata),
    .bist_launch             (bist_launch),
    .bist_ready              (bist_ready),
    .ring_core_reset         (ring_core_reset),
    .ring_holdoff            (ring_holdoff),
    .ring_bist_busy          (ring_bist_busy),
    .ring_bist_done          (ring_bist_done),
    .ring_bist_result        (ring_bist_result),
    .ring_log_status         (ring_log_status),
    .ring_frame_count        (ring_frame_count),
    .ring_lock_timeout_event (ring_lock_timeout_event),
    .ring_overflow_event     (ring_overflow_event),
    .clk                     (clk),
    .rst_n                   (core_rst_sync_n),
    .scan_en                 (scan_en),
    .frame_boundary          (frame_boundary),
    .cfg_detect_en           (cfg_detect_en),
    .cfg_coef_bank           (cfg_coef_bank),
    .cfg_keyer_en            (cfg_keyer_en),
    .cfg_floor_k             (cfg_floor_k),
    .cfg_peak_fraction       (cfg_peak_fraction),
    .cfg_width_min           (cfg_width_min),
    .cfg_width_max           (cfg_width_max),
    .cfg_start_delay         (cfg_start_delay),
    .cfg_lock_timeout        (cfg_lock_timeout),
    .cfg_lock_blank          (cfg_lock_blank),
    .cfg_code_start          (cfg_code_start),
    .win_req                 (win_req),
    .win_we                  (win_we),
    .win_addr                (win_addr),
    .win_wdata               (win_wdata),
    .win_done                (win_done),
    .coef_win_rdata          (coef_win_rdata),
    .cal_win_rdata           (cal_win_rdata),
    .code_win_rdata          (code_win_rdata),
    .log_win_rdata           (log_win_rdata),
    .bist_start              (bist_start),
    .holdoff                 (holdoff),
    .bist_busy               (bist_busy),
    .bist_done               (bist_done),
    .bist_result             (bist_result),
    .log_wr_ptr              (log_wr_ptr),
    .log_count               (log_count),
    .frame_count             (frame_count),
    .lock_timeout_pulse      (lock_timeout_pulse),
    .overflow_pulse          (overflow_pulse)
  );

  // ==========================================================================
  // Single-port memories with functional traffic
  // ==========================================================================

  // Functional reads come in bursts of up to 48 cycles; log_ram is written
  // by the bench alone.
  logic       traffic = 1'b0;
  logic       starve = 1'b0;
  logic       busy_burst = 1'b0;
  int         burst_left = 0;
  logic       log_write = 1'b0;
  logic [7:0] log_write_address;
  logic [63:0] log_write_data;

  always @(negedge clk) begin
    if (burst_left > 0) begin
      burst_left--;
    end else begin
      busy_burst = ~busy_burst;
      burst_left = busy_burst ? $urandom_range(0, 47) : $urandom_range(0, 6);
    end
  end

  logic       coef_en, cal_en, code_en, log_en;
  logic [7:0] traffic_address;

  always @(negedge clk) begin
    traffic_address <= 8'($urandom);
    coef_en <= starve | (traffic & busy_burst);
    cal_en  <= traffic & busy_burst;
    code_en <= traffic & busy_burst;
    log_en  <= log_write | (traffic & busy_burst);
  end

  sram_1p #(.DEPTH(64), .WIDTH(64)) coef_ram (
    .clk (clk), .rst_n (core_rst_sync_n), .bist_hold (1'b0),
    .en (coef_en), .we (1'b0), .addr (traffic_address[5:0]), .wdata ('0), .rdata (),
    .win_req (win_req[0]), .win_we (win_we), .win_addr (win_addr[5:0]), .win_wdata (win_wdata),
    .win_done (win_done[0]), .win_rdata (coef_win_rdata),
    .bist_command (8'd0), .bist_fail (), .bist_fail_address ()
  );

  sram_1p #(.DEPTH(256), .WIDTH(32)) cal_ram (
    .clk (clk), .rst_n (core_rst_sync_n), .bist_hold (1'b0),
    .en (cal_en), .we (1'b0), .addr (traffic_address), .wdata ('0), .rdata (),
    .win_req (win_req[1]), .win_we (win_we), .win_addr (win_addr), .win_wdata (win_wdata[31:0]),
    .win_done (win_done[1]), .win_rdata (cal_win_rdata),
    .bist_command (8'd0), .bist_fail (), .bist_fail_address ()
  );

  sram_1p #(.DEPTH(256), .WIDTH(16)) code_ram (
    .clk (clk), .rst_n (core_rst_sync_n), .bist_hold (1'b0),
    .en (code_en), .we (1'b0), .addr (traffic_address), .wdata ('0), .rdata (),
    .win_req (win_req[2]), .win_we (win_we), .win_addr (win_addr), .win_wdata (win_wdata[15:0]),
    .win_done (win_done[2]), .win_rdata (code_win_rdata),
    .bist_command (8'd0), .bist_fail (), .bist_fail_address ()
  );

  sram_1p #(.DEPTH(256), .WIDTH(64)) log_ram (
    .clk (clk), .rst_n (core_rst_sync_n), .bist_hold (1'b0),
    .en (log_en), .we (log_write), .addr (log_write ? log_write_address : traffic_address),
    .wdata (log_write_data), .rdata (),
    .win_req (win_req[3]), .win_we (1'b0), .win_addr (win_addr), .win_wdata (win_wdata),
    .win_done (win_done[3]), .win_rdata (log_win_rdata),
    .bist_command (8'd0), .bist_fail (), .bist_fail_address ()
  );

  // Window accesses take only free cycles, one for each request
  int window_issues = 0;

  always @(posedge clk) begin
    if (core_rst_sync_n)
      window_issues += int'(coef_ram.window_issue) + int'(cal_ram.window_issue)
                   + int'(code_ram.window_issue) + int'(log_ram.window_issue);
    if (win_req[0] && coef_ram.window_issue && coef_en)
      fail("coef_ram window access in a functional cycle");
    if (win_req[1] && cal_ram.window_issue && cal_en)
      fail("cal_ram window access in a functional cycle");
  end

  // ==========================================================================
  // Frame boundaries
  // ==========================================================================

  logic boundaries = 1'b1;
  int   boundary_count = 0;

  always @(negedge clk) begin
    boundary_count = (boundary_count == 44) ? 0 : boundary_count + 1;
    frame_boundary <= boundaries && (boundary_count == 0);
  end

  // ==========================================================================
  // Ring host
  // ==========================================================================

  `include "ring_host.svh"

  // ==========================================================================
  // Memory helpers
  // ==========================================================================

  function automatic logic [63:0] peek(input int select, input int address);
    case (select)
      SELECT_COEF: return coef_ram.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address % 64];
      SELECT_CAL:  return {32'd0, cal_ram.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address]};
      SELECT_CODE: return {48'd0, code_ram.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address]};
      default:     return log_ram.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
    endcase
  endfunction

  function automatic logic [63:0] cut(input int select, input logic [63:0] value);
    case (select)
      SELECT_CAL:  return {32'd0, value[31:0]};
      SELECT_CODE: return {48'd0, value[15:0]};
      default:     return value;
    endcase
  endfunction

  // Launch-to-completion time in ring cycles, from the latch edge
  int worst_completion = 0;
  int completions = 0;

  always @(posedge ring_clk) begin
    if (mem_done && ring_rst_sync_n) begin
      completions++;
      if (ring_cycle - latch_cycle > worst_completion)
        worst_completion = ring_cycle - latch_cycle;
    end
  end

  // ==========================================================================
  // Background stimulus
  // ==========================================================================

  logic overflow_storm = 1'b0;
  int   status_change_cycle = -1;
  int   bist_starts = 0;

  always @(negedge clk) begin
    overflow_storm_pulse <= overflow_storm && ($urandom_range(0, 9) == 0);
  end

  always @(posedge clk) begin
    if (bist_start)
      bist_starts++;
  end

  always @(negedge ring_clk) begin
    if (ring_cycle == status_change_cycle) begin
      holdoff     <= 1'b1;
      bist_busy   <= 1'b1;
      bist_done   <= 1'b1;
      bist_result <= 25'h1ABCDEF;
      log_wr_ptr  <= 8'h5C;
      log_count   <= 24'hA5A5A5;
      frame_count <= 24'h123456;
    end
  end

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_reset_values();
    logic [31:0] answer;
    expect_register(ID, ID_VALUE, "ID");
    for (int c = 0; c < CONFIG_COUNT; c++)
      expect_register(CONFIG_ADDRESS[c], CONFIG_RESET[c], "reset value");
    expect_register(8'h09, 32'd0, "unused");
    expect_register(8'h27, 32'd0, "unused");
    expect_register(8'hFF, 32'd0, "unused");
    expect_register(STICKY_CLEAR, 32'd0, "write-only");
    expect_register(BIST_CONTROL, 32'd0, "write-only");
    expect_register(MEM_READ, 32'd0, "write-only");
    expect_register(MEM_SELECT, 32'd0, "reset value");
    expect_register(MEM_ADDRESS, 32'd0, "reset value");
    expect_register(MEM_WDATA_LO, 32'd0, "reset value");
    expect_register(MEM_WDATA_HI, 32'd0, "reset value");
    expect_register(MEM_RDATA_LO, 32'd0, "reset value");
    expect_register(MEM_RDATA_HI, 32'd0, "reset value");
    expect_register(STATUS, 32'd0, "status after reset");

    // Writes answer with the value read after the write
    for (int c = 0; c < CONFIG_COUNT; c++) begin
      write_answer(CONFIG_ADDRESS[c], 32'hFFFF_FFFF, answer);
      if (answer !== CONFIG_MASK[c])
        fail($sformatf("write answer of %02h: %08h", CONFIG_ADDRESS[c], answer));
    end
    write_answer(8'h09, 32'h1234_5678, answer);
    if (answer !== 32'd0)
      fail("write to an unused address answered");
    write_answer(ID, 32'h1234_5678, answer);
    if (answer !== ID_VALUE)
      fail("ID changed by a write");
    write_answer(MEM_SELECT, 32'hFFFF_FFFE, answer);
    if (answer !== 32'd2)
      fail($sformatf("MEM_SELECT answer %08h", answer));
  endtask

  task automatic check_shadow(input logic [31:0] value [CONFIG_COUNT], input string what);
    logic [76:0] expected;
    logic [76:0] actual;
    expected = {value[7][7:0], value[6][7:0], value[5][15:0], value[4][15:0], value[3][12:8],
                value[3][4:0], value[2][7:0], value[1][7:0], value[0][2:0]};
    actual = {cfg_code_start, cfg_lock_blank, cfg_lock_timeout, cfg_start_delay, cfg_width_max,
              cfg_width_min, cfg_peak_fraction, cfg_floor_k, cfg_keyer_en, cfg_coef_bank, cfg_detect_en};
    if (actual !== expected)
      fail($sformatf("%s: shadow %020h expected %020h", what, actual, expected));
  endtask

  logic [31:0] written [CONFIG_COUNT];
  logic [31:0] defaults [CONFIG_COUNT];

  task automatic write_configuration();
    for (int c = 0; c < CONFIG_COUNT; c++) begin
      written[c] = $urandom & CONFIG_MASK[c];
      write_register(CONFIG_ADDRESS[c], written[c]);
    end
  endtask

  task automatic test_configuration();
    for (int c = 0; c < CONFIG_COUNT; c++)
      defaults[c] = CONFIG_RESET[c];

    // The all-ones writes of the reset test have arrived
    for (int c = 0; c < CONFIG_COUNT; c++)
      defaults[c] = CONFIG_MASK[c];
    check_shadow(defaults, "shadow after all-ones writes");

    // No frame boundary, so the shadow keeps its values
    boundaries = 1'b0;
    write_configuration();
    ring_idle(20);
    check_shadow(defaults, "shadow before the frame boundary");
    boundaries = 1'b1;
    ring_idle(20);
    check_shadow(written, "shadow after the frame boundary");

    // The last of several quick writes arrives
    write_register(FLOOR_K, 32'h11);
    write_register(FLOOR_K, 32'h22);
    write_register(FLOOR_K, 32'h33);
    written[1] = 32'h33;
    ring_idle(20);
    check_shadow(written, "shadow after repeated writes");
  endtask

  task automatic memory_write(input int select, input int address, input logic [63:0] data);
    write_register(MEM_SELECT, select);
    write_register(MEM_ADDRESS, address);
    write_register(MEM_WDATA_LO, data[31:0]);
    write_register(MEM_WDATA_HI, data[63:32]);
  endtask

  task automatic test_memory_windows();
    logic [63:0] image [4][256];
    logic [63:0] value;
    logic [31:0] low;
    logic [31:0] high;
    int          depth;

    traffic = 1'b1;

    // Blocks written back to back, with MEM_ADDRESS counting
    for (int select = 0; select < 3; select++) begin
      depth = (select == SELECT_COEF) ? 64 : 256;
      write_register(MEM_SELECT, select);
      write_register(MEM_ADDRESS, 8'hF0);
      for (int n = 0; n < 80; n++) begin
        int address;
        address = (8'hF0 + n) % 256;
        value = {$urandom, $urandom};
        image[select][address % depth] = cut(select, value);
        write_register(MEM_WDATA_LO, value[31:0]);
        write_register(MEM_WDATA_HI, value[63:32]);
      end
      expect_register(MEM_ADDRESS, (8'hF0 + 80) % 256, "MEM_ADDRESS after a block");
      for (int n = 0; n < 80; n++) begin
        int address;
        address = (8'hF0 + n) % 256;
        if (peek(select, address) !== image[select][address % depth])
          fail($sformatf("memory %0d word %02h: %h expected %h", select, address,
                         peek(select, address), image[select][address % depth]));
      end
    end

    // Reads through the window, zero-extended
    for (int select = 0; select < 3; select++) begin
      depth = (select == SELECT_COEF) ? 64 : 256;
      write_register(MEM_SELECT, select);
      write_register(MEM_ADDRESS, 8'hFE);
      for (int n = 0; n < 6; n++) begin
        int address;
        address = (8'hFE + n) % 256;
        write_register(MEM_READ, 32'd0);
        read_register(MEM_RDATA_LO, low);
        read_register(MEM_RDATA_HI, high);
        if ({high, low} !== image[select][address % depth])
          fail($sformatf("window read of memory %0d word %02h: %h expected %h", select, address,
                         {high, low}, image[select][address % depth]));
      end
    end

    // log_ram is read through the window and never written by it
    @(negedge clk);
    log_write = 1'b1;
    log_write_address = 8'h42;
    log_write_data = 64'h0123_4567_89AB_CDEF;
    @(negedge clk);
    log_write = 1'b0;
    write_register(MEM_SELECT, SELECT_LOG);
    write_register(MEM_ADDRESS, 8'h42);
    write_register(MEM_READ, 32'd0);
    expect_register(MEM_RDATA_LO, 32'h89AB_CDEF, "log_ram read, low");
    expect_register(MEM_RDATA_HI, 32'h0123_4567, "log_ram read, high");
    expect_register(MEM_ADDRESS, 32'h43, "MEM_ADDRESS after a log_ram read");
    memory_write(SELECT_LOG, 8'h42, 64'hFFFF_FFFF_FFFF_FFFF);
    ring_idle(30);
    if (peek(SELECT_LOG, 8'h42) !== 64'h0123_4567_89AB_CDEF)
      fail("window write reached log_ram");
    expect_register(MEM_ADDRESS, 32'h42, "MEM_ADDRESS after a dropped log_ram write");
    expect_register(STATUS, 32'd0, "status after a dropped log_ram write");

    traffic = 1'b0;
    $display("window requests: %0d, slowest completion %0d ring cycles", completions, worst_completion);
    if (window_issues != completions)
      fail($sformatf("%0d window accesses for %0d requests", window_issues, completions));
    if (worst_completion > 12)
      fail($sformatf("a request took %0d ring cycles", worst_completion));
  endtask

  task automatic test_overrun();
    logic [31:0] status;

    // A starved window keeps the first request busy
    starve = 1'b1;
    memory_write(SELECT_COEF, 8'h05, 64'hAAAA_BBBB_CCCC_DDDD);
    read_register(STATUS, status);
    if (!status[4])
      fail("mem_busy low while a request waits");
    write_register(MEM_WDATA_HI, 32'h1111_2222);
    write_register(MEM_READ, 32'd0);
    read_register(STATUS, status);
    if (status[8:4] !== 5'b1_0001)
      fail($sformatf("status after an overrun %03h", status));
    starve = 1'b0;
    ring_idle(20);
    if (peek(SELECT_COEF, 8'h05) !== 64'hAAAA_BBBB_CCCC_DDDD)
      fail("first request of an overrun lost");
    expect_register(MEM_ADDRESS, 32'h06, "MEM_ADDRESS after an overrun");
    expect_register(STATUS, 32'h100, "status after the busy request");
    write_register(STICKY_CLEAR, 32'h100);
    expect_register(STATUS, 32'd0, "status after clearing mem_overrun");
  endtask

  task automatic test_sticky_and_status();
    logic [31:0] status;

    // Events from the core
    @(negedge clk);
    lock_timeout_pulse = 1'b1;
    @(negedge clk);
    lock_timeout_pulse = 1'b0;
    ring_idle(16);
    expect_register(STATUS, 32'h20, "lock_timeout");
    repeat (3) begin
      @(negedge clk);
      overflow_manual = 1'b1;
      @(negedge clk);
      overflow_manual = 1'b0;
    end
    ring_idle(16);
    expect_register(STATUS, 32'h60, "capture_overflow");
    write_register(STICKY_CLEAR, 32'h20);
    expect_register(STATUS, 32'h40, "lock_timeout cleared");

    // A lasting cause sets its bit again
    overflow_storm = 1'b1;
    write_register(STICKY_CLEAR, 32'h40);
    ring_idle(16);
    read_register(STATUS, status);
    if (!status[6])
      fail("capture_overflow not set again while its cause lasts");
    overflow_storm = 1'b0;
    ring_idle(16);
    write_register(STICKY_CLEAR, 32'h1E0);
    expect_register(STATUS, 32'd0, "sticky bits cleared");

    // Copied values at most 16 ring cycles old at the latch of the read
    status_change_cycle = ring_cycle + 26;
    frame(1'b0, STATUS, 32'd0);
    frame(1'b0, ID, 32'd0);
    if (last_answer[31:0] !== 32'h0E)
      fail($sformatf("status levels 16 ring cycles after a change: %08h", last_answer[31:0]));
    expect_register(BIST_RESULT, 32'h1ABCDEF, "BIST_RESULT");
    expect_register(LOG_STATUS, 32'hA5A5A55C, "LOG_STATUS");
    expect_register(FRAME_COUNT, 32'h123456, "FRAME_COUNT");
    holdoff     = 1'b0;
    bist_busy   = 1'b0;
    bist_done   = 1'b0;
    ring_idle(16);
    expect_register(STATUS, 32'h0, "status levels low");
  endtask

  task automatic test_bist_launch();
    int starts;
    starts = bist_starts;
    write_register(BIST_CONTROL, 32'd0);
    write_register(BIST_CONTROL, 32'd1);
    ring_idle(20);
    if (bist_starts != starts + 1)
      fail($sformatf("BIST launch gave %0d starts", bist_starts - starts));
  endtask

  task automatic test_core_reset();
    logic [31:0] status;
    int          seen;

    // Seen from the ring within three ring cycles
    @(negedge ring_clk);
    rst_n = 1'b0;
    seen = 0;
    for (int n = 0; n < 4; n++) begin
      @(posedge ring_clk);
      #1;
      if (ring_core_reset && seen == 0)
        seen = n + 1;
    end
    if (seen == 0 || seen > 3)
      fail($sformatf("core reset seen after %0d ring cycles", seen));
    check_shadow(CONFIG_RESET, "shadow in core reset");

    // Requests and BIST refused
    memory_write(SELECT_CAL, 8'h10, 64'h5555_5555);
    read_register(STATUS, status);
    if (status[8:0] !== 9'h081)
      fail($sformatf("status after a refused write %03h", status));
    write_register(STICKY_CLEAR, 32'h80);
    write_register(BIST_CONTROL, 32'd1);
    read_register(STATUS, status);
    if (status[8:0] !== 9'h081)
      fail($sformatf("status after a refused BIST launch %03h", status));
    write_register(STICKY_CLEAR, 32'h80);
    write_register(MEM_READ, 32'd0);
    read_register(STATUS, status);
    if (status[8:0] !== 9'h081)
      fail($sformatf("status after a refused read %03h", status));
    write_register(STICKY_CLEAR, 32'h80);

    // Configuration sent again after the release
    rst_n = 1'b1;
    ring_idle(30);
    check_shadow(written, "shadow after core reset");
    expect_register(STATUS, 32'd0, "status after core reset");
  endtask

  task automatic test_ring_reset();
    for (int c = 0; c < CONFIG_COUNT; c++)
      defaults[c] = CONFIG_RESET[c];
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_idle(5);
    ring_rst_n = 1'b1;
    ring_idle(30);
    check_shadow(defaults, "shadow after ring reset");
    expect_register(CONTROL, 32'd0, "CONTROL after ring reset");
    expect_register(MEM_ADDRESS, 32'd0, "MEM_ADDRESS after ring reset");
    write_configuration();
    ring_idle(20);
    check_shadow(written, "shadow after writes following a ring reset");
  endtask

  // A reset of either side in each cycle of a transfer leaves the word
  // either old or new and touches no other word.
  task automatic test_reset_in_transfer(input bit ring_side);
    logic [63:0] original [256];
    for (int offset = 0; offset < 24; offset++) begin
      logic [63:0] value;
      logic [63:0] after;
      int          address;
      for (int a = 0; a < 256; a++)
        original[a] = peek(SELECT_CAL, a);
      address = 8'h80 + offset;
      value = {32'd0, $urandom};
      traffic = 1'b1;
      memory_write(SELECT_CAL, address, value);
      if (ring_side) begin
        repeat (offset) @(posedge ring_clk);
        #3;
        ring_rst_n = 1'b0;
        ring_idle(5);
        ring_rst_n = 1'b1;
      end else begin
        repeat (offset * 3) @(posedge clk);
        #1;
        rst_n = 1'b0;
        repeat (36) @(posedge clk);
        rst_n = 1'b1;
      end
      ring_idle(40);
      traffic = 1'b0;
      for (int a = 0; a < 256; a++) begin
        after = peek(SELECT_CAL, a);
        if (a == address) begin
          if (after !== original[a] && after !== value)
            fail($sformatf("reset at offset %0d: word %02h is %h, neither %h nor %h",
                           offset, a, after, original[a], value));
          if (!ring_side && after !== value)
            fail($sformatf("core reset at offset %0d lost the write", offset));
        end else if (after !== original[a]) begin
          fail($sformatf("reset at offset %0d: word %02h changed", offset, a));
        end
      end
      expect_register(ID, ID_VALUE, "ring after a reset in a transfer");
      if (ring_side)
        write_configuration();
      ring_idle(20);
      check_shadow(written, "shadow after a reset in a transfer");
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Both resets fall after time 0, so that every simulator sees the edge
  initial begin
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (6) @(posedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_idle(10);

    test_reset_values();
    test_configuration();
    test_memory_windows();
    test_overrun();
    test_sticky_and_status();
    test_bist_launch();
    test_core_reset();
    test_ring_reset();
    test_reset_in_transfer(1'b1);
    test_reset_in_transfer(1'b0);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #40ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
