// ============================================================================
// racon_tb_pkg.sv
// Register map and constants for the testbench
// ============================================================================

`timescale 1ns/1ps

package racon_tb_pkg;

  // ==========================================================================
  // Register addresses
  // ==========================================================================

  localparam logic [7:0] REG_ID            = 8'h00;
  localparam logic [7:0] REG_CONTROL       = 8'h01;
  localparam logic [7:0] REG_FLOOR_K       = 8'h02;
  localparam logic [7:0] REG_PEAK_FRACTION = 8'h03;
  localparam logic [7:0] REG_WIDTH_LIMITS  = 8'h04;
  localparam logic [7:0] REG_START_DELAY   = 8'h05;
  localparam logic [7:0] REG_LOCK_TIMEOUT  = 8'h06;
  localparam logic [7:0] REG_LOCK_BLANK    = 8'h07;
  localparam logic [7:0] REG_CODE_START    = 8'h08;
  localparam logic [7:0] REG_STATUS        = 8'h10;
  localparam logic [7:0] REG_BIST_RESULT   = 8'h11;
  localparam logic [7:0] REG_LOG_STATUS    = 8'h12;
  localparam logic [7:0] REG_FRAME_COUNT   = 8'h13;
  localparam logic [7:0] REG_STICKY_CLEAR  = 8'h14;
  localparam logic [7:0] REG_BIST_CONTROL  = 8'h18;
  localparam logic [7:0] REG_MEM_SELECT    = 8'h20;
  localparam logic [7:0] REG_MEM_ADDRESS   = 8'h21;
  localparam logic [7:0] REG_MEM_WDATA_LO  = 8'h22;
  localparam logic [7:0] REG_MEM_WDATA_HI  = 8'h23;
  localparam logic [7:0] REG_MEM_READ      = 8'h24;
  localparam logic [7:0] REG_MEM_RDATA_LO  = 8'h25;
  localparam logic [7:0] REG_MEM_RDATA_HI  = 8'h26;

  localparam logic [31:0] ID_VALUE = 32'h5241_4301;

  localparam logic [7:0] UNUSED_ADDRESSES [10] = '{
    8'h09, 8'h0F, 8'h15, 8'h17, 8'h19, 8'h1F, 8'h27, 8'h30, 8'h80, 8'hFF
  };

  // ==========================================================================
  // Configuration registers, in ring order, with reset values and fields
  // ==========================================================================

  localparam int CONFIG_COUNT = 8;

  localparam logic [7:0] CONFIG_ADDRESS [CONFIG_COUNT] = '{
    REG_CONTROL, REG_FLOOR_K, REG_PEAK_FRACTION, REG_WIDTH_LIMITS,
    REG_START_DELAY, REG_LOCK_TIMEOUT, REG_LOCK_BLANK, REG_CODE_START
  };

  localparam logic [31:0] CONFIG_RESET [CONFIG_COUNT] = '{
    32'h0000_0000, 32'h0000_0000, 32'h0000_0000, 32'h0000_1F01,
    32'h0000_0000, 32'h0000_0100, 32'h0000_0020, 32'h0000_0000
  };

  localparam logic [31:0] CONFIG_FIELDS [CONFIG_COUNT] = '{
    32'h0000_0007, 32'h0000_00FF, 32'h0000_00FF, 32'h0000_1F1F,
    32'h0000_FFFF, 32'h0000_FFFF, 32'h0000_00FF, 32'h0000_00FF
  };

  // ==========================================================================
  // CONTROL and STATUS bits
  // ==========================================================================

  localparam int CONTROL_DETECT_EN = 0;
  localparam int CONTROL_COEF_BANK = 1;
  localparam int CONTROL_KEYER_EN  = 2;

  localparam int STATUS_CORE_RESET       = 0;
  localparam int STATUS_HOLDOFF          = 1;
  localparam int STATUS_BIST_BUSY        = 2;
  localparam int STATUS_BIST_DONE        = 3;
  localparam int STATUS_MEM_BUSY         = 4;
  localparam int STATUS_LOCK_TIMEOUT     = 5;
  localparam int STATUS_CAPTURE_OVERFLOW = 6;
  localparam int STATUS_MEM_REFUSED      = 7;
  localparam int STATUS_MEM_OVERRUN      = 8;

  localparam logic [31:0] STATUS_STICKY = 32'h0000_01E0;

  // ==========================================================================
  // Memory windows
  // ==========================================================================

  localparam int MEM_COEF = 0;
  localparam int MEM_CAL  = 1;
  localparam int MEM_CODE = 2;
  localparam int MEM_LOG  = 3;

  localparam int MEM_WORDS [4] = '{64, 256, 256, 256};
  localparam int MEM_BITS  [4] = '{64, 32, 16, 64};

  function automatic logic [63:0] mem_mask(int select);
    return (MEM_BITS[select] == 64) ? {64{1'b1}} : ((64'd1 << MEM_BITS[select]) - 64'd1);
  endfunction

  // ==========================================================================
  // Descriptor fields
  // ==========================================================================

  typedef struct packed {
    logic [7:0]  sequence_number;
    logic [23:0] onset;
    logic        tuned;
    logic [5:0]  peak_code;
    logic [4:0]  width;
    logic [4:0]  bin;
    logic [2:0]  fraction;
    logic [11:0] word;
  } descriptor_t;

  function automatic string descriptor_text(logic [63:0] value);
    descriptor_t d;
    d = descriptor_t'(value);
    return $sformatf("%016h (seq %0d onset %0d tuned %0d pk %0d width %0d bin %0d frac %0d word %03h)",
                     value, d.sequence_number, d.onset, d.tuned, d.peak_code, d.width,
                     d.bin, d.fraction, d.word);
  endfunction

endpackage
