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
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  // The stream starts with an I word on a falling edge after the call
  task automatic start(input int new_mode, input int length);
    wait (!q_pending && !stop_request);
    @(posedge adc_clk);
    mode        = new_mode;
    play_length = length;
    next_index  = 0;
    sent        = 0;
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
  // Pin driver
  // ==========================================================================

  logic [23:0] current;

  always @(negedge adc_clk) begin
    if (q_pending) begin
      adc_iq    <= 1'b0;
      adc_data  <= current[23:12];
    end else if (stop_request) begin
      mode          = MODE_IDLE;
      stop_request  = 1'b0;
      adc_iq       <= 1'b0;
      adc_data     <= 12'd0;
    end else if (mode == MODE_PLAY && next_index < play_length) begin
      current    = samples[next_index];
      next_index = next_index + 1;
      adc_iq    <= 1'b1;
      adc_data  <= current[11:0];
    end else if ((mode == MODE_NOISE && (play_length == 0 || next_index < play_length))
                 || (mode == MODE_PLAY && noise_after_play)) begin
      current    = {12'($urandom), 12'($urandom)};
      next_index = next_index + 1;
      adc_iq    <= 1'b1;
      adc_data  <= current[11:0];
    end else begin
      mode = MODE_IDLE;
      adc_iq   <= 1'b0;
      adc_data <= 12'd0;
    end
  end

  // Times are taken at the rising edge that presents each word
  always @(posedge adc_clk) begin
    if (adc_iq) begin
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
