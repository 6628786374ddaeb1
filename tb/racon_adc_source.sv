// ============================================================================
// racon_adc_source.sv
// Interleaved I and Q sample source for the ADC pins
// ============================================================================

`timescale 1ns/1ps

module racon_adc_source (
  input  logic        adc_clk,
  output logic        adc_iq,
  output logic [11:0] adc_data
);

  // ==========================================================================
  // Sample stream
  // ==========================================================================

  localparam int DEPTH      = 32768;
  localparam int MODE_IDLE  = 0;
  localparam int MODE_PLAY  = 1;
  localparam int MODE_NOISE = 2;

  // A noise run of length 0 goes on until stop()

  // Each word is {Q[11:0], I[11:0]}
  logic [23:0] samples [DEPTH];
  int          play_length;
  int          mode;
  int          next_index;
  bit          q_pending;
  bit          noise_after_play;
  bit          stop_request;

  // Counted from the last start(), whatever the source of the samples
  longint      sent;
  realtime     first_i_time;
  realtime     q_time [DEPTH];

  // Irregular spacing: idle words between pairs, and a hold before a sample
  bit          gaps;
  int          hold_at;
  int          gap_left;
  bit          owe_i;
  logic [31:0] gap_state;

  initial begin
    adc_iq           = 1'b0;
    adc_data         = 12'd0;
    mode             = MODE_IDLE;
    play_length      = 0;
    next_index       = 0;
    q_pending        = 1'b0;
    noise_after_play = 1'b0;
    stop_request     = 1'b0;
    sent             = 0;
    gaps             = 1'b0;
    hold_at          = -1;
    gap_left         = 0;
    owe_i            = 1'b0;
    gap_state        = 32'h1D87_2B41;
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  // The stream starts with an I word on a falling edge after the call
  task automatic start(input int new_mode, input int length);
    wait (!q_pending && !owe_i && !stop_request);
    @(posedge adc_clk);
    mode        = new_mode;
    play_length = length;
    next_index  = 0;
    sent        = 0;
    gap_left    = 0;
  endtask

  // Takes effect between two pairs, never inside one
  task automatic stop();
    stop_request = 1'b1;
    wait (!stop_request);
  endtask

  task automatic wait_done();
    wait (mode == MODE_IDLE && !q_pending);
  endtask

  task automatic wait_sent(input longint count);
    wait (sent >= count);
  endtask

  function automatic realtime sample_q_time(input longint index);
    return q_time[index % DEPTH];
  endfunction

  // ==========================================================================
  // Gap pattern
  // ==========================================================================

  // Mostly back to back, often one to three idle words, now and then a gap
  // of several frames' worth of core cycles. The sequence is fixed, so every
  // run sees the same spacing.
  function automatic void advance_gap_state();
    gap_state = gap_state ^ (gap_state << 13);
    gap_state = gap_state ^ (gap_state >> 17);
    gap_state = gap_state ^ (gap_state << 5);
  endfunction

  function automatic int next_gap();
    advance_gap_state();
    case (gap_state[3:0])
      4'd10, 4'd11: return 1;
      4'd12:        return 2;
      4'd13:        return 3;
      4'd14:        return 5 + int'(gap_state[9:4] % 7);
      4'd15:        return (gap_state[10:8] == 3'd0) ? 40 + int'(gap_state[17:11]) : 0;
      default:      return 0;
    endcase
  endfunction

  // ==========================================================================
  // Pin driver
  // ==========================================================================

  // Idle words carry data with adc_iq low, which the capture must drop as
  // stray Q words. The last idle word of a gap is sometimes an I word, which
  // the following I word must replace.
  logic [23:0] current;
  logic        real_i;

  initial real_i = 1'b0;

  task automatic drive_real_i();
    current    = samples[next_index];
    next_index = next_index + 1;
    adc_iq    <= 1'b1;
    adc_data  <= current[11:0];
    real_i    <= 1'b1;
    owe_i      = 1'b0;
    if (gaps)
      gap_left = next_gap();
  endtask

  always @(negedge adc_clk) begin
    real_i <= 1'b0;
    if (q_pending) begin
      adc_iq    <= 1'b0;
      adc_data  <= current[23:12];
    end else if (owe_i) begin
      drive_real_i();
    end else if (stop_request) begin
      mode          = MODE_IDLE;
      stop_request  = 1'b0;
      adc_iq       <= 1'b0;
      adc_data     <= 12'd0;
    end else if (mode == MODE_PLAY && next_index < play_length && next_index == hold_at) begin
      adc_iq    <= 1'b0;
      adc_data  <= 12'd0;
    end else if (mode == MODE_PLAY && next_index < play_length && gap_left > 0) begin
      gap_left   = gap_left - 1;
      advance_gap_state();
      owe_i      = (gap_left == 0) && gap_state[31];
      adc_iq    <= owe_i;
      adc_data  <= gap_state[27:16];
    end else if (mode == MODE_PLAY && next_index < play_length) begin
      drive_real_i();
    end else if ((mode == MODE_NOISE && (play_length == 0 || next_index < play_length))
                 || (mode == MODE_PLAY && noise_after_play)) begin
      current    = {12'($urandom), 12'($urandom)};
      next_index = next_index + 1;
      adc_iq    <= 1'b1;
      adc_data  <= current[11:0];
      real_i    <= 1'b1;
    end else begin
      mode = MODE_IDLE;
      adc_iq   <= 1'b0;
      adc_data <= 12'd0;
    end
  end

  // Times are taken at the rising edge that presents each word
  always @(posedge adc_clk) begin
    if (adc_iq && real_i) begin
      if (sent == 0)
        first_i_time = $realtime;
      q_pending = 1'b1;
    end else if (q_pending) begin
      q_time[sent % DEPTH] = $realtime;
      sent++;
      q_pending = 1'b0;
    end
  end

endmodule
