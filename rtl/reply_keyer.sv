// ============================================================================
// reply_keyer.sv
// Reply sequencing, lock interlock and Morse elements
// ============================================================================

module reply_keyer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear_req,
  input  logic        bist_hold,

  input  logic        cfg_keyer_en,
  input  logic [15:0] cfg_start_delay,
  input  logic [15:0] cfg_lock_timeout,
  input  logic [7:0]  cfg_lock_blank,
  input  logic [7:0]  cfg_code_start,

  input  logic        retune_req,
  input  logic [4:0]  retune_bin,
  input  logic        outcome_valid,
  input  logic [1:0]  outcome_kind,
  input  logic [4:0]  outcome_bin,
  input  logic [2:0]  outcome_frac,
  input  logic        tuned_move,
  input  logic [4:0]  tuned_move_bin,
  output logic        keyer_idle,
  output logic        tuned_wait,
  output logic [4:0]  tuned_bin,

  output logic        key_lookup_req,
  output logic [4:0]  key_lookup_bin,
  output logic [2:0]  key_lookup_frac,
  input  logic        key_lookup_grant,
  input  logic        retune_word_valid,
  input  logic        key_word_valid,
  input  logic [11:0] lookup_word,

  input  logic [11:0] port_word,
  input  logic        lock_sync,
  output logic        load_strobe,
  output logic [11:0] load_word,
  output logic        key,
  output logic        tr,
  output logic        pa_en,
  output logic        lock_timeout_pulse,

  output logic        code_en,
  output logic [7:0]  code_addr,
  input  logic [15:0] code_rdata
);

  localparam logic [1:0] OUTCOME_NONE     = 2'd0;
  localparam logic [1:0] OUTCOME_ACCEPTED = 2'd1;
  localparam logic [1:0] OUTCOME_OTHER    = 2'd2;
  localparam logic [1:0] OUTCOME_OPEN     = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    AWAIT,
    FETCH,
    DELAY,
    LOCK,
    PLAY,
    LOWER_PA,
    LOWER_TR
  } keyer_state_t;

  typedef enum logic [1:0] {
    COMPARE,
    REPLY,
    RETUNE
  } fetch_action_t;

  keyer_state_t  state;
  fetch_action_t action;
  logic          fetch_granted;
  logic          abort;
  logic [19:0]   counter;
  logic [7:0]    blank;
  logic          lock_ok;

  // Clearing keyer_en or a memory test ends any reply
  assign abort   = ~cfg_keyer_en | bist_hold;
  assign lock_ok = lock_sync & (blank == 8'd0);

  assign keyer_idle     = state == IDLE;
  assign tuned_wait     = state == AWAIT;
  assign key_lookup_req = (state == FETCH) & ~fetch_granted;

  // ==========================================================================
  // Loads and lock blanking
  // ==========================================================================

  logic fetch_done;

  assign fetch_done  = (state == FETCH) & fetch_granted & key_word_valid & ~abort & ~clear_req;
  assign load_word   = lookup_word;
  assign load_strobe = retune_word_valid
                     | (fetch_done & ((action != COMPARE) | (lookup_word != port_word)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blank <= 8'd0;
    end else if (load_strobe) begin
      blank <= cfg_lock_blank;
    end else if (blank != 8'd0) begin
      blank <= blank - 8'd1;
    end
  end

  // ==========================================================================
  // Reply elements
  // ==========================================================================

  logic [1:0]  read_pipe;
  logic [15:0] element;
  logic        element_valid;
  logic        element_last;
  logic [7:0]  code_pointer;
  logic        start_read;
  logic        next_read;
  logic        take_element;
  logic [13:0] element_units;

  // An element lasts its units times 16 cycles, counted down to 1
  assign element_units = (element[13:0] == 14'd0) ? 14'd1 : element[13:0];

  assign start_read   = fetch_done & (action != RETUNE);
  assign take_element = ~abort
                      & (((state == LOCK) & lock_ok & element_valid)
                       | ((state == PLAY) & (counter == 20'd1) & ~element_last));
  assign next_read    = take_element & ~element[14];

  assign code_en   = start_read | next_read;
  assign code_addr = start_read ? cfg_code_start : code_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe     <= 2'b00;
      element_valid <= 1'b0;
    end else begin
      read_pipe <= {read_pipe[0], code_en};
      if (start_read || take_element) begin
        element_valid <= 1'b0;
      end else if (read_pipe[1]) begin
        element_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_pipe[1]) begin
      element <= code_rdata;
    end
    if (code_en) begin
      code_pointer <= code_addr + 8'd1;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state              <= IDLE;
      action             <= COMPARE;
      fetch_granted      <= 1'b0;
      counter            <= 20'd0;
      key                <= 1'b0;
      tr                 <= 1'b0;
      pa_en              <= 1'b0;
      element_last       <= 1'b0;
      lock_timeout_pulse <= 1'b0;
    end else begin
      lock_timeout_pulse <= 1'b0;
      if (take_element) begin
        key          <= element[15];
        pa_en        <= 1'b1;
        element_last <= element[14];
        counter      <= {2'b00, element_units, 4'b0000};
        state        <= PLAY;
      end else begin
        case (state)
          IDLE: begin
            if (retune_req) begin
              state <= AWAIT;
            end
          end

          AWAIT: begin
            if (abort || clear_req) begin
              state <= IDLE;
            end else if (outcome_valid) begin
              fetch_granted <= 1'b0;
              case (outcome_kind)
                OUTCOME_ACCEPTED: begin
                  action <= COMPARE;
                  state  <= FETCH;
                end
                OUTCOME_OTHER: begin
                  action <= REPLY;
                  state  <= FETCH;
                end
                OUTCOME_OPEN: begin
                  action <= RETUNE;
                  state  <= FETCH;
                end
                OUTCOME_NONE: begin
                  state <= IDLE;
                end
                default: begin
                  state <= IDLE;
                end
              endcase
            end
          end

          FETCH: begin
            if (abort || clear_req) begin
              state <= IDLE;
            end else begin
              if (key_lookup_grant) begin
                fetch_granted <= 1'b1;
              end
              if (fetch_done) begin
                if (action == RETUNE) begin
                  state <= AWAIT;
                end else begin
                  counter <= {cfg_start_delay, 4'b0000};
                  state   <= DELAY;
                end
              end
            end
          end

          DELAY: begin
            if (abort) begin
              state <= IDLE;
            end else if (counter == 20'd0) begin
              tr      <= 1'b1;
              counter <= {cfg_lock_timeout, 4'b0000};
              state   <= LOCK;
            end else begin
              counter <= counter - 20'd1;
            end
          end

          LOCK: begin
            if (abort) begin
              tr    <= 1'b0;
              state <= IDLE;
            end else if (counter == 20'd0) begin
              tr                 <= 1'b0;
              lock_timeout_pulse <= 1'b1;
              state              <= IDLE;
            end else begin
              counter <= counter - 20'd1;
            end
          end

          PLAY: begin
            if (abort || (counter == 20'd1)) begin
              key   <= 1'b0;
              state <= LOWER_PA;
            end else begin
              counter <= counter - 20'd1;
            end
          end

          LOWER_PA: begin
            pa_en <= 1'b0;
            state <= LOWER_TR;
          end

          default: begin
            tr    <= 1'b0;
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // Bin awaited and the bin and fraction being looked up
  always_ff @(posedge clk) begin
    if (state == IDLE && retune_req) begin
      tuned_bin <= retune_bin;
    end else if (state == AWAIT && tuned_move) begin
      tuned_bin <= tuned_move_bin;
    end else if (fetch_done && action == RETUNE) begin
      tuned_bin <= key_lookup_bin;
    end
    if (state == AWAIT && outcome_valid) begin
      key_lookup_bin  <= outcome_bin;
      key_lookup_frac <= outcome_frac;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  retune_only_when_idle : assert property (
    @(posedge clk) disable iff (!rst_n)
    !retune_req || state == IDLE
  );

  element_ready_in_time : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(state == PLAY && counter == 20'd1 && !element_last && !abort) || element_valid
  );

endmodule
