// ============================================================================
// ring_host.svh
// Register ring host tasks for the unit testbenches
// ============================================================================

// Needs ring_clk, ring_din, ring_latch, ring_dout and a fail task in the
// including module.

  localparam logic [31:0] ID_VALUE = 32'h5241_4301;

  localparam logic [7:0] ID            = 8'h00;
  localparam logic [7:0] CONTROL       = 8'h01;
  localparam logic [7:0] FLOOR_K       = 8'h02;
  localparam logic [7:0] PEAK_FRACTION = 8'h03;
  localparam logic [7:0] WIDTH_LIMITS  = 8'h04;
  localparam logic [7:0] START_DELAY   = 8'h05;
  localparam logic [7:0] LOCK_TIMEOUT  = 8'h06;
  localparam logic [7:0] LOCK_BLANK    = 8'h07;
  localparam logic [7:0] CODE_START    = 8'h08;
  localparam logic [7:0] STATUS        = 8'h10;
  localparam logic [7:0] BIST_RESULT   = 8'h11;
  localparam logic [7:0] LOG_STATUS    = 8'h12;
  localparam logic [7:0] FRAME_COUNT   = 8'h13;
  localparam logic [7:0] STICKY_CLEAR  = 8'h14;
  localparam logic [7:0] BIST_CONTROL  = 8'h18;
  localparam logic [7:0] MEM_SELECT    = 8'h20;
  localparam logic [7:0] MEM_ADDRESS   = 8'h21;
  localparam logic [7:0] MEM_WDATA_LO  = 8'h22;
  localparam logic [7:0] MEM_WDATA_HI  = 8'h23;
  localparam logic [7:0] MEM_READ      = 8'h24;
  localparam logic [7:0] MEM_RDATA_LO  = 8'h25;
  localparam logic [7:0] MEM_RDATA_HI  = 8'h26;

  logic [40:0] last_answer;
  int          ring_cycle = 0;
  int          latch_cycle = 0;

  always @(posedge ring_clk) begin
    ring_cycle++;
  end

  // Inputs change on the falling edge; ring_dout is sampled there too
  task automatic frame(input logic write, input logic [7:0] address, input logic [31:0] data);
    logic [40:0] outgoing;
    outgoing = {write, address, data};
    for (int b = 40; b >= 0; b--) begin
      @(negedge ring_clk);
      last_answer[b] = ring_dout;
      ring_din   = outgoing[b];
      ring_latch = 1'b0;
    end
    @(negedge ring_clk);
    ring_din   = 1'b0;
    ring_latch = 1'b1;
    @(posedge ring_clk);
    latch_cycle = ring_cycle;
    #1;
    ring_latch = 1'b0;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    frame(1'b1, address, data);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    frame(1'b0, address, 32'd0);
    frame(1'b0, ID, 32'd0);
    data = last_answer[31:0];
    if (last_answer[40:32] !== {1'b0, address})
      fail($sformatf("answer header %03h for read of %02h", last_answer[40:32], address));
  endtask

  task automatic write_answer(input logic [7:0] address, input logic [31:0] data,
                              output logic [31:0] answer);
    frame(1'b1, address, data);
    frame(1'b0, ID, 32'd0);
    answer = last_answer[31:0];
    if (last_answer[40:32] !== {1'b1, address})
      fail($sformatf("answer header %03h for write of %02h", last_answer[40:32], address));
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected,
                                 input string what);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %02h expected %08h actual %08h", what, address, expected, value));
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles) begin
      @(negedge ring_clk);
      ring_din   = 1'b0;
      ring_latch = 1'b0;
    end
  endtask

