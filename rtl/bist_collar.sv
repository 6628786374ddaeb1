// ============================================================================
// bist_collar.sv
// March address, data and compare beside one memory
// ============================================================================

module bist_collar #(
  parameter int DEPTH = 256,
  parameter int WIDTH = 32
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [7:0]               command,
  input  logic [WIDTH-1:0]         read_data,
  output logic                     bist_enable,
  output logic [$clog2(DEPTH)-1:0] bist_address,
  output logic                     bist_write,
  output logic                     bist_read,
  output logic [WIDTH-1:0]         bist_data,
  output logic                     fail,
  output logic [7:0]               fail_address
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);

  // Command bits, shared with mbist_ctrl
  localparam int CMD_ENABLE = 0;
  localparam int CMD_CLEAR  = 1;
  localparam int CMD_WRITE  = 2;
  localparam int CMD_READ   = 3;
  localparam int CMD_VALUE  = 4;
  localparam int CMD_FIRST  = 5;
  localparam int CMD_STEP   = 6;
  localparam int CMD_DOWN   = 7;

  // ==========================================================================
  // Command register
  // ==========================================================================

  // The broadcast is registered again here because the collars are spread
  // over the die.
  logic [7:0] command_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_q <= '0;
    end else begin
      command_q <= command;
    end
  end

  // ==========================================================================
  // Address generation
  // ==========================================================================

  logic [7:0] next_address;
  logic [7:0] address_now;
  logic       operation;
  logic       in_range;

  assign operation   = command_q[CMD_WRITE] | command_q[CMD_READ];
  assign address_now = command_q[CMD_FIRST] ? {8{command_q[CMD_DOWN]}} : next_address;

  // A memory of fewer than 256 words sits out the addresses above its top
  if (DEPTH < 256) begin : g_range
    assign in_range = (address_now[7:ADDRESS_BITS] == '0);
  end else begin : g_full
    assign in_range = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_address <= '0;
    end else if (operation) begin
      if (!command_q[CMD_STEP]) begin
        next_address <= address_now;
      end else if (command_q[CMD_DOWN]) begin
        next_address <= address_now - 8'd1;
      end else begin
        next_address <= address_now + 8'd1;
      end
    end
  end

  // ==========================================================================
  // Macro BIST pins
  // ==========================================================================

  // These flip-flops sample the reset instead of clearing on it, so that a
  // reset in the middle of a run first ends the operations at a clock edge
  // and drops the enable one cycle later, as the macro requires.
  logic data_value;
  logic pin_operation;

  assign pin_operation = bist_write | bist_read;

  always_ff @(posedge clk) begin
    bist_enable  <= command_q[CMD_ENABLE] | (bist_enable & pin_operation);
    bist_write   <= rst_n & command_q[CMD_WRITE] & in_range;
    bist_read    <= rst_n & command_q[CMD_READ] & in_range;
    bist_address <= address_now[ADDRESS_BITS-1:0];
    data_value   <= command_q[CMD_VALUE];
  end

  assign bist_data = {WIDTH{data_value}};

  // ==========================================================================
  // Read compare
  // ==========================================================================

  // A read at the pins in cycle t is in read_data during cycle t+2
  logic [1:0] expect_valid;
  logic [1:0] expect_value;
  logic [7:0] expect_address [2];
  logic       mismatch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_valid <= '0;
    end else begin
      expect_valid <= {expect_valid[0], bist_read};
    end
  end

  always_ff @(posedge clk) begin
    expect_value      <= {expect_value[0], data_value};
    expect_address[0] <= 8'(bist_address);
    expect_address[1] <= expect_address[0];
  end

  assign mismatch = expect_valid[1] & (|(read_data ^ {WIDTH{expect_value[1]}}));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail         <= 1'b0;
      fail_address <= '0;
    end else if (command_q[CMD_CLEAR]) begin
      fail         <= 1'b0;
      fail_address <= '0;
    end else if (mismatch && !fail) begin
      fail         <= 1'b1;
      fail_address <= expect_address[1];
    end
  end

endmodule
