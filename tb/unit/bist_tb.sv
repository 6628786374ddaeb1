// ============================================================================
// bist_tb.sv
// Memory BIST on the ten wrappers with the PDK models
// ============================================================================

`timescale 1ns/1ps

module bist_tb;

  localparam realtime CLK_HALF = 3.5714;

  // BIST_RESULT indices of the two-port memories, in array order
  localparam int TWO_PORT = 7;
  localparam int TWO_PORT_INDEX [TWO_PORT] = '{0, 1, 2, 3, 4, 6, 7};
  localparam int MEMORY_PORTS = 2 * TWO_PORT + 4;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #(CLK_HALF) clk = ~clk;

  int errors = 0;

  // Pins settle at the first edges of the reset, from a random start state
  logic checking = 1'b0;

  initial begin
    repeat (3) @(posedge clk);
    checking = 1'b1;
  end

  task automatic fail(input string text);
    $display("BENCH FAIL %s at %0t", text, $realtime);
    errors++;
  endtask

  // ==========================================================================
  // Controller
  // ==========================================================================

  logic        launch = 1'b0;
  logic [10:0] fail_flags;
  logic [87:0] fail_addresses;
  logic [7:0]  command;
  logic        bist_hold;
  logic        clear_req;
  logic        busy;
  logic        done;
  logic [24:0] result;

  mbist_ctrl u_mbist (
    .clk          (clk),
    .rst_n        (rst_n),
    .launch       (launch),
    .fail         (fail_flags),
    .fail_address (fail_addresses),
    .command      (command),
    .bist_hold    (bist_hold),
    .clear_req    (clear_req),
    .busy         (busy),
    .done         (done),
    .result       (result)
  );

  // ==========================================================================
  // Two-port memories with random traffic
  // ==========================================================================

  logic        traffic = 1'b0;
  logic        tp_wr_en   [TWO_PORT];
  logic [7:0]  tp_wr_addr [TWO_PORT];
  logic [31:0] tp_wr_data [TWO_PORT];
  logic        tp_rd_en   [TWO_PORT];
  logic [7:0]  tp_rd_addr [TWO_PORT];
  logic [31:0] tp_rd_data [TWO_PORT];

  for (genvar m = 0; m < TWO_PORT; m++) begin : g_two_port
    sram_2p u_ram (
      .clk               (clk),
      .rst_n             (rst_n),
      .bist_hold         (bist_hold),
      .wr_en             (tp_wr_en[m]),
      .wr_addr           (tp_wr_addr[m]),
      .wr_data           (tp_wr_data[m]),
      .rd_en             (tp_rd_en[m]),
      .rd_addr           (tp_rd_addr[m]),
      .rd_data           (tp_rd_data[m]),
      .bist_command      (command),
      .bist_fail         (fail_flags[TWO_PORT_INDEX[m]]),
      .bist_fail_address (fail_addresses[8*TWO_PORT_INDEX[m] +: 8])
    );

    // The read address is kept away from the write address
    always @(negedge clk) begin
      logic [7:0] write_address;
      write_address = 8'($urandom);
      tp_wr_en[m]   <= traffic & ($urandom_range(0, 1) == 1);
      tp_wr_addr[m] <= write_address;
      tp_wr_data[m] <= $urandom;
      tp_rd_en[m]   <= traffic & ($urandom_range(0, 1) == 1);
      tp_rd_addr[m] <= write_address + 8'd1 + 8'($urandom_range(0, 253));
    end

    // Accesses beside a BIST enable change are left to the bound check
    always @(posedge clk) begin
      logic enable_now;
      enable_now = u_ram.u_macro.A_BIST_EN;
      if (checking) begin
        if (u_ram.u_macro.A_BIST_EN !== u_ram.u_macro.B_BIST_EN)
          fail($sformatf("two-port %0d: BIST enables differ", m));
        if (!enable_now && (u_ram.u_macro.A_BIST_MEN || u_ram.u_macro.B_BIST_MEN))
          fail($sformatf("two-port %0d: BIST access with BIST disabled", m));
        if (enable_now && (u_ram.u_macro.A_MEN || u_ram.u_macro.B_MEN))
          fail($sformatf("two-port %0d: functional access during BIST", m));
        if (!rst_n && (u_ram.u_macro.A_MEN || u_ram.u_macro.B_MEN))
          fail($sformatf("two-port %0d: access during reset", m));
      end
    end
  end

  // ==========================================================================
  // Single-port memories with random traffic
  // ==========================================================================

  logic        coef_en,  log_en,  cal_en,  code_en;
  logic        coef_we,  log_we,  cal_we,  code_we;
  logic [5:0]  coef_addr;
  logic [7:0]  log_addr, cal_addr, code_addr;
  logic [63:0] coef_wdata, log_wdata;
  logic [31:0] cal_wdata;
  logic [15:0] code_wdata;
  logic [63:0] coef_rdata, log_rdata;
  logic [31:0] cal_rdata;
  logic [15:0] code_rdata;

  always @(negedge clk) begin
    coef_en    <= traffic & ($urandom_range(0, 1) == 1);
    log_en     <= traffic & ($urandom_range(0, 1) == 1);
    cal_en     <= traffic & ($urandom_range(0, 1) == 1);
    code_en    <= traffic & ($urandom_range(0, 1) == 1);
    coef_we    <= 1'($urandom);
    log_we     <= 1'($urandom);
    cal_we     <= 1'($urandom);
    code_we    <= 1'($urandom);
    coef_addr  <= 6'($urandom);
    log_addr   <= 8'($urandom);
    cal_addr   <= 8'($urandom);
    code_addr  <= 8'($urandom);
    coef_wdata <= {$urandom, $urandom};
    log_wdata  <= {$urandom, $urandom};
    cal_wdata  <= $urandom;
    code_wdata <= 16'($urandom);
  end

  sram_1p #(.DEPTH(64), .WIDTH(64)) coef_ram (
    .clk (clk), .rst_n (rst_n), .bist_hold (bist_hold),
    .en (coef_en), .we (coef_we), .addr (coef_addr), .wdata (coef_wdata), .rdata (coef_rdata),
    .win_req (1'b0), .win_we (1'b0), .win_addr ('0), .win_wdata ('0), .win_done (), .win_rdata (),
    .bist_command (command), .bist_fail (fail_flags[5]), .bist_fail_address (fail_addresses[40 +: 8])
  );

  sram_1p #(.DEPTH(256), .WIDTH(64)) log_ram (
    .clk (clk), .rst_n (rst_n), .bist_hold (bist_hold),
    .en (log_en), .we (log_we), .addr (log_addr), .wdata (log_wdata), .rdata (log_rdata),
    .win_req (1'b0), .win_we (1'b0), .win_addr ('0), .win_wdata ('0), .win_done (), .win_rdata (),
    .bist_command (command), .bist_fail (fail_flags[8]), .bist_fail_address (fail_addresses[64 +: 8])
  );

  sram_1p #(.DEPTH(256), .WIDTH(32)) cal_ram (
    .clk (clk), .rst_n (rst_n), .bist_hold (bist_hold),
    .en (cal_en), .we (cal_we), .addr (cal_addr), .wdata (cal_wdata), .rdata (cal_rdata),
    .win_req (1'b0), .win_we (1'b0), .win_addr ('0), .win_wdata ('0), .win_done (), .win_rdata (),
    .bist_command (command), .bist_fail (fail_flags[9]), .bist_fail_address (fail_addresses[72 +: 8])
  );

  sram_1p #(.DEPTH(256), .WIDTH(16)) code_ram (
    .clk (clk), .rst_n (rst_n), .bist_hold (bist_hold),
    .en (code_en), .we (code_we), .addr (code_addr), .wdata (code_wdata), .rdata (code_rdata),
    .win_req (1'b0), .win_we (1'b0), .win_addr ('0), .win_wdata ('0), .win_done (), .win_rdata (),
    .bist_command (command), .bist_fail (fail_flags[10]), .bist_fail_address (fail_addresses[80 +: 8])
  );

  `define ONE_PORT_MONITOR(NAME)                                                      \
    always @(posedge clk) begin                                                       \
      if (checking && NAME.g_macro.u_macro.A_BIST_EN && NAME.g_macro.u_macro.A_MEN)   \
        fail(`"NAME: functional access during BIST`");                                \
      if (checking && !rst_n && NAME.g_macro.u_macro.A_MEN)                           \
        fail(`"NAME: access during reset`");                                          \
    end

  `ONE_PORT_MONITOR(coef_ram)
  `ONE_PORT_MONITOR(log_ram)
  `ONE_PORT_MONITOR(cal_ram)
  `ONE_PORT_MONITOR(code_ram)

  // ==========================================================================
  // Fault injection
  // ==========================================================================

  // Stuck-at faults written into the models' arrays on every falling edge
  logic faults = 1'b0;

  always @(negedge clk) begin
    if (faults) begin
      g_two_port[3].u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[8'h10][7]  = 1'b1;
      g_two_port[5].u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[8'h25][3]  = 1'b1;
      cal_ram.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[8'h10][30]      = 1'b1;
      coef_ram.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[6'h3F][60]     = 1'b0;
    end
  end

  // With +plant_access, coef_ram makes a BIST write at the first edge after
  // its BIST enable rises, which the bound enable check must report.
  initial begin
    if ($test$plusargs("plant_access")) begin
      @(posedge coef_ram.bist_enable);
      force coef_ram.bist_write = 1'b1;
      repeat (2) @(negedge clk);
      release coef_ram.bist_write;
    end
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================

  int clear_count = 0;

  always @(posedge clk) begin
    if (clear_req)
      clear_count++;
  end

  task automatic run_bist(output int cycles);
    cycles = 0;
    @(negedge clk);
    launch = 1'b1;
    @(negedge clk);
    launch = 1'b0;
    if (!busy || !bist_hold)
      fail("BIST did not start");
    while (!done) begin
      @(posedge clk);
      cycles++;
      if (cycles > 4000) begin
        fail("BIST did not finish");
        break;
      end
    end
    #1;
    traffic = 1'b0;
  endtask

  task automatic check_all_zero();
    int nonzero;
    nonzero = 0;
    for (int a = 0; a < 256; a++) begin
      for (int m = 0; m < TWO_PORT; m++) begin
        case (m)
          0: nonzero += int'(g_two_port[0].u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] != 0);
          1: nonzero += int'(g_two_port[1].u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] != 0);
          2: nonzero += int'(g_two_port[2].u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] != 0);
          3: nonzero += int'(g_two_port[3].u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] != 0);
          4: nonzero += int'(g_two_port[4].u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] != 0);
          5: nonzero += int'(g_two_port[5].u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] != 0);
          default: nonzero += int'(g_two_port[6].u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] != 0);
        endcase
      end
      nonzero += int'(log_ram.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] != 0);
      nonzero += int'(cal_ram.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] != 0);
      nonzero += int'(code_ram.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] != 0);
      if (a < 64)
        nonzero += int'(coef_ram.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] != 0);
    end
    if (nonzero != 0)
      fail($sformatf("%0d memory words not zero after BIST", nonzero));
  endtask

  // Read every word of two memories through their functional ports
  logic       probe_read = 1'b0;
  logic [7:0] probe_address = '0;

  task automatic check_functional_zero();
    logic [31:0] seen_state;
    logic [15:0] seen_code;
    force tp_rd_en[6]   = probe_read;
    force tp_rd_addr[6] = probe_address;
    force code_en       = probe_read;
    force code_we       = 1'b0;
    force code_addr     = probe_address;
    for (int a = 0; a < 258; a++) begin
      @(negedge clk);
      probe_read    = (a < 256);
      probe_address = 8'(a);
      if (a >= 2) begin
        seen_state = tp_rd_data[6];
        seen_code  = code_rdata;
        if (seen_state !== 32'd0 || seen_code !== 16'd0)
          fail($sformatf("functional read of word %0d after BIST: %h %h", a - 2, seen_state, seen_code));
      end
    end
    @(negedge clk);
    release tp_rd_en[6];
    release tp_rd_addr[6];
    release code_en;
    release code_we;
    release code_addr;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int cycles;
    int clears_before;

    // Reset with traffic at the ports, which the wrappers must hold off
    #1;
    rst_n = 1'b0;
    traffic = 1'b1;
    repeat (10) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    if (clear_count != 1)
      fail($sformatf("expected one clear_req after reset, saw %0d", clear_count));

    // Clean run in the middle of traffic
    repeat (200) @(posedge clk);
    clears_before = clear_count;
    run_bist(cycles);
    $display("BIST run: %0d cycles, result %07h", cycles, result);
    if (result !== 25'd0)
      fail($sformatf("clean BIST result %07h", result));
    if (cycles < 2500 || cycles > 2700)
      fail($sformatf("BIST took %0d cycles", cycles));
    if (bist_hold || busy)
      fail("hold or busy left high");
    check_all_zero();
    repeat (2) @(posedge clk);
    if (clear_count != clears_before + 1)
      fail("no clear_req at the end of BIST");
    check_functional_zero();

    // A launch during BIST is ignored
    traffic = 1'b1;
    repeat (50) @(posedge clk);
    fork
      run_bist(cycles);
      begin
        repeat (700) @(posedge clk);
        @(negedge clk);
        launch = 1'b1;
        @(negedge clk);
        launch = 1'b0;
      end
    join
    if (cycles < 2500 || cycles > 2700)
      fail($sformatf("BIST with a second launch took %0d cycles", cycles));
    repeat (20) @(posedge clk);
    if (busy)
      fail("second launch during BIST started another run");

    // Stuck-at faults in four memories, two failing first in the same cycle
    faults = 1'b1;
    traffic = 1'b1;
    repeat (30) @(posedge clk);
    run_bist(cycles);
    $display("BIST run with faults: result %07h", result);
    if (result[10:0] !== 11'b010_0110_1000)
      fail($sformatf("fail bits %03h", result[10:0]));
    if (result[15:12] !== 4'd3)
      fail($sformatf("first failing memory %0d", result[15:12]));
    if (result[23:16] !== 8'h10)
      fail($sformatf("first failing address %02h", result[23:16]));
    if (result[24] !== 1'b1)
      fail("any-fail bit low");
    if (result[11] !== 1'b0)
      fail("reserved result bit set");
    faults = 1'b0;

    // Core reset in the middle of a run
    traffic = 1'b1;
    clears_before = clear_count;
    @(negedge clk);
    launch = 1'b1;
    @(negedge clk);
    launch = 1'b0;
    repeat (1200) @(posedge clk);
    #2 rst_n = 1'b0;
    repeat (35) @(posedge clk);
    if (bist_hold || busy || done || result !== 25'd0)
      fail("reset did not end the run");
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    if (clear_count != clears_before + 1)
      fail("no clear_req after reset");
    traffic = 1'b0;

    // A fresh run after the reset passes
    repeat (10) @(posedge clk);
    run_bist(cycles);
    if (result !== 25'd0)
      fail($sformatf("BIST after reset result %07h", result));
    check_all_zero();

    // Every port bound and armed; each of the five runs raises and drops
    // the enable of every port
    $display("BIST-ENABLE %0d ports bound, %0d armed, %0d enable changes, %0d beside an access",
             bist_enable_check_pkg::ports_bound, bist_enable_check_pkg::ports_armed,
             bist_enable_check_pkg::changes, bist_enable_check_pkg::violations);
    if (bist_enable_check_pkg::ports_bound != MEMORY_PORTS || bist_enable_check_pkg::ports_armed != MEMORY_PORTS)
      fail($sformatf("enable check on %0d and armed on %0d of %0d memory ports", bist_enable_check_pkg::ports_bound,
                     bist_enable_check_pkg::ports_armed, MEMORY_PORTS));
    if (bist_enable_check_pkg::changes != 10 * MEMORY_PORTS)
      fail($sformatf("%0d BIST enable changes seen", bist_enable_check_pkg::changes));

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
