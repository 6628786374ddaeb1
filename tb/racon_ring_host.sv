// ============================================================================
// racon_ring_host.sv
// Register ring host with frame and memory tasks
// ============================================================================

`timescale 1ns/1ps

module racon_ring_host
  import racon_tb_pkg::*;
(
  input  logic ring_clk,
  input  logic ring_rst_n,
  output logic ring_din,
  output logic ring_latch,
  input  logic ring_dout
);

  // ==========================================================================
  // Frame state
  // ==========================================================================

  logic [40:0] previous_frame;
  bit          previous_valid;
  longint      frame_count;
  longint      cycle_count;
  realtime     latch_time;
  realtime     read_time;
  realtime     frame_start_time;
  event        frame_started;

  initial begin
    ring_din       = 1'b0;
    ring_latch     = 1'b0;
    previous_valid = 1'b0;
    frame_count    = 0;
    cycle_count    = 0;
  end

  always @(posedge ring_clk)
    cycle_count++;

  bit reset_in_frame = 1'b0;

  always @(negedge ring_rst_n)
    reset_in_frame = 1'b1;

  // A latch held over a second edge would execute the frame again, so it is
  // dropped as soon as no frame follows; the idle shifts then lose the answer.
  bit frame_active = 1'b0;

  always @(negedge ring_clk) begin
    if (!frame_active && ring_latch) begin
      ring_latch     = 1'b0;
      ring_din       = 1'b0;
      previous_valid = 1'b0;
    end
  end

  bit failed = 1'b0;

  function automatic void fail(string text);
    if (failed)
      return;
    failed = 1'b1;
    $display("BENCH FAIL %s at %.1f ns", text, $realtime);
    $finish;
  endfunction

  // The answer of an earlier frame is lost once idle cycles or a ring reset
  // have shifted it out, so its header is not checked after either.
  task automatic forget();
    previous_valid = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge ring_clk);
      ring_din   = 1'b0;
      ring_latch = 1'b0;
    end
    previous_valid = 1'b0;
  endtask

  // ==========================================================================
  // One frame: 41 shifts, then the latch cycle
  // ==========================================================================

  // The shifts of every frame run in the one process below, to which the
  // frame task hands its request. Inlined into each of the bench's calls,
  // the shift loop made the simulator's build of the bench take many minutes.
  logic [40:0] request_bits;
  logic [40:0] request_answer;
  int          requested = 0;
  int          shifted   = 0;

  // Inputs change on the falling edge and ring_dout is sampled there, half a
  // cycle after the rising edge that shifted it.
  initial forever begin
    logic [40:0] answer;
    wait (shifted != requested);
    for (int bit_index = 40; bit_index >= 0; bit_index--) begin
      @(negedge ring_clk);
      answer[bit_index] = ring_dout;
      ring_din   = request_bits[bit_index];
      ring_latch = 1'b0;
      if (bit_index == 40) begin
        frame_start_time = $realtime;
        -> frame_started;
      end
    end
    @(negedge ring_clk);
    ring_din   = 1'b0;
    ring_latch = 1'b1;

    // A ring reset during the shifts clears the answer on its way out
    if (previous_valid && !reset_in_frame) begin
      if (answer[40:32] !== previous_frame[40:32])
        fail($sformatf("ring frame header: expected %03h actual %03h",
                       previous_frame[40:32], answer[40:32]));
      if (previous_frame[39:32] == REG_ID && answer[31:0] !== ID_VALUE)
        fail($sformatf("ring ID answer: expected %08h actual %08h", ID_VALUE, answer[31:0]));
    end
    previous_frame = request_bits;
    previous_valid = !reset_in_frame;
    frame_count++;
    request_answer = answer;
    shifted++;
  end

  task automatic frame(input logic write, input logic [7:0] address, input logic [31:0] data,
                       output logic [40:0] answer);
    frame_active   = 1'b1;
    reset_in_frame = !ring_rst_n;
    request_bits   = {write, address, data};
    requested++;
    wait (shifted == requested);
    answer = request_answer;

    // Hold the latch through its rising edge
    @(posedge ring_clk);
    latch_time   = $realtime;
    frame_active = 1'b0;
  endtask

  // Any number of bits, most significant first, then the latch cycle. No
  // header is checked, because the bench judges what the ring made of it.
  task automatic raw_frame(input logic [63:0] bits, input int length);
    frame_active = 1'b1;
    for (int bit_index = length - 1; bit_index >= 0; bit_index--) begin
      @(negedge ring_clk);
      ring_din   = bits[bit_index];
      ring_latch = 1'b0;
    end
    @(negedge ring_clk);
    ring_din       = 1'b0;
    ring_latch     = 1'b1;
    previous_valid = 1'b0;
    frame_count++;
    @(posedge ring_clk);
    latch_time   = $realtime;
    frame_active = 1'b0;
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [40:0] answer;
    frame(1'b1, address, data, answer);
  endtask

  // The answer leaves during the next frame, which reads ID. read_time is
  // the latch edge at which the value was taken.
  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    logic [40:0] answer;
    frame(1'b0, address, 32'd0, answer);
    read_time = latch_time;
    frame(1'b0, REG_ID, 32'd0, answer);
    data = answer[31:0];
  endtask

  // Write, then return the value that the write frame itself carried back
  task automatic write_read_register(input logic [7:0] address, input logic [31:0] data,
                                     output logic [31:0] readback);
    logic [40:0] answer;
    frame(1'b1, address, data, answer);
    frame(1'b0, REG_ID, 32'd0, answer);
    readback = answer[31:0];
  endtask

  // ==========================================================================
  // Memory windows
  // ==========================================================================

  task automatic memory_write(input int select, input logic [7:0] address, input logic [63:0] data);
    write_register(REG_MEM_SELECT, select);
    write_register(REG_MEM_ADDRESS, {24'd0, address});
    write_register(REG_MEM_WDATA_LO, data[31:0]);
    write_register(REG_MEM_WDATA_HI, data[63:32]);
  endtask

  // Back-to-back frames rely on MEM_ADDRESS incrementing after each request
  task automatic memory_write_block(input int select, input logic [7:0] start, input int count,
                                    ref logic [63:0] image [256]);
    write_register(REG_MEM_SELECT, select);
    write_register(REG_MEM_ADDRESS, {24'd0, start});
    for (int index = 0; index < count; index++) begin
      logic [63:0] word;
      word = image[(int'(start) + index) % 256];
      write_register(REG_MEM_WDATA_LO, word[31:0]);
      write_register(REG_MEM_WDATA_HI, word[63:32]);
    end
  endtask

  task automatic memory_read(input int select, input logic [7:0] address, output logic [63:0] data);
    logic [40:0] answer;
    write_register(REG_MEM_SELECT, select);
    write_register(REG_MEM_ADDRESS, {24'd0, address});
    frame(1'b1, REG_MEM_READ, 32'd0, answer);
    frame(1'b0, REG_MEM_RDATA_LO, 32'd0, answer);
    frame(1'b0, REG_MEM_RDATA_HI, 32'd0, answer);
    data[31:0] = answer[31:0];
    frame(1'b0, REG_ID, 32'd0, answer);
    data[63:32] = answer[31:0];
  endtask

  // Pipelined: each read's data return during the frames of the next request
  task automatic memory_read_block(input int select, input logic [7:0] start, input int count,
                                   ref logic [63:0] image [256]);
    logic [40:0] answer;
    bit          wide;
    wide = (MEM_BITS[select] > 32);
    write_register(REG_MEM_SELECT, select);
    write_register(REG_MEM_ADDRESS, {24'd0, start});
    for (int index = 0; index <= count; index++) begin
      int slot;
      slot = (int'(start) + index - 1) % 256;
      if (index < count)
        frame(1'b1, REG_MEM_READ, 32'd0, answer);
      else
        frame(1'b0, REG_ID, 32'd0, answer);
      if (index > 0) begin
        if (wide)
          image[slot][63:32] = answer[31:0];
        else begin
          image[slot][31:0]  = answer[31:0];
          image[slot][63:32] = 32'd0;
        end
      end
      if (index == count)
        break;
      frame(1'b0, REG_MEM_RDATA_LO, 32'd0, answer);
      if (wide) begin
        frame(1'b0, REG_MEM_RDATA_HI, 32'd0, answer);
        image[(int'(start) + index) % 256][31:0] = answer[31:0];
      end
    end
  endtask

endmodule
