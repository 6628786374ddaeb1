// ============================================================================
// mbist_ctrl.sv
// March C- sequencer, hold, clear and results
// ============================================================================

module mbist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        launch,
  input  logic [10:0] fail,
  input  logic [87:0] fail_address,
  output logic [7:0]  command,
  output logic        bist_hold,
  output logic        clear_req,
  output logic        busy,
  output logic        done,
  output logic [24:0] result
);

  localparam int MEMORIES = 11;

  // Command bits, shared with bist_collar
  localparam int CMD_ENABLE = 0;
  localparam int CMD_CLEAR  = 1;
  localparam int CMD_WRITE  = 2;
  localparam int CMD_READ   = 3;
  localparam int CMD_VALUE  = 4;
  localparam int CMD_FIRST  = 5;
  localparam int CMD_STEP   = 6;
  localparam int CMD_DOWN   = 7;

  // Cycles from raising the hold to the first operation, and from the last
  // operation to dropping the hold. The enable moves in the middle of each,
  // so that no access of either kind meets the cycle before or after it.
  localparam logic [3:0] ENABLE_ON  = 4'd2;
  localparam logic [3:0] ENTER_END  = 4'd5;
  localparam logic [3:0] ENABLE_OFF = 4'd5;
  localparam logic [3:0] EXIT_END   = 4'd11;

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    ENTER = 2'd1,
    RUN   = 2'd2,
    EXIT  = 2'd3
  } state_t;

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  state_t     state;
  logic [3:0] wait_count;
  logic [2:0] element;
  logic [7:0] index;
  logic       phase;
  logic       started;
  logic       two_ops;
  logic       last_op;
  logic       last_index;
  logic       element_down;
  logic       read_value;

  // March C-: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0)
  assign two_ops      = (element != 3'd0) & (element != 3'd5);
  assign last_op      = ~two_ops | phase;
  assign last_index   = (index == 8'd255);
  assign element_down = (element == 3'd3) | (element == 3'd4);
  assign read_value   = (element == 3'd2) | (element == 3'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      wait_count <= '0;
      element    <= '0;
      index      <= '0;
      phase      <= 1'b0;
      started    <= 1'b0;
      command    <= '0;
      bist_hold  <= 1'b0;
      clear_req  <= 1'b0;
      busy       <= 1'b0;
      done       <= 1'b0;
    end else begin
      started   <= 1'b1;
      clear_req <= ~started;
      command[CMD_CLEAR] <= 1'b0;
      command[CMD_WRITE] <= 1'b0;
      command[CMD_READ]  <= 1'b0;
      command[CMD_VALUE] <= 1'b0;
      command[CMD_FIRST] <= 1'b0;
      command[CMD_STEP]  <= 1'b0;
      command[CMD_DOWN]  <= 1'b0;

      case (state)
        IDLE: begin
          if (launch) begin
            state              <= ENTER;
            wait_count         <= '0;
            bist_hold          <= 1'b1;
            busy               <= 1'b1;
            done               <= 1'b0;
            command[CMD_CLEAR] <= 1'b1;
          end
        end

        ENTER: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == ENABLE_ON) begin
            command[CMD_ENABLE] <= 1'b1;
          end
          if (wait_count == ENTER_END) begin
            state   <= RUN;
            element <= '0;
            index   <= '0;
            phase   <= 1'b0;
          end
        end

        RUN: begin
          command[CMD_WRITE] <= ~two_ops ? (element == 3'd0) : phase;
          command[CMD_READ]  <= ~two_ops ? (element == 3'd5) : ~phase;
          command[CMD_VALUE] <= phase ? ~read_value : read_value;
          command[CMD_FIRST] <= (index == 8'd0) & ~phase;
          command[CMD_STEP]  <= last_op;
          command[CMD_DOWN]  <= element_down;

          phase <= two_ops & ~phase;
          if (last_op) begin
            index <= index + 8'd1;
            if (last_index) begin
              element <= element + 3'd1;
              if (element == 3'd5) begin
                state      <= EXIT;
                wait_count <= '0;
              end
            end
          end
        end

        EXIT: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == ENABLE_OFF) begin
            command[CMD_ENABLE] <= 1'b0;
          end
          if (wait_count == EXIT_END) begin
            state     <= IDLE;
            bist_hold <= 1'b0;
            busy      <= 1'b0;
            done      <= 1'b1;
            clear_req <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  // The first failing memory is the lowest index among the collars that
  // report in the first cycle in which any of them does.
  logic [MEMORIES-1:0] fail_q;
  logic                any_fail;
  logic [3:0]          first_index;
  logic [7:0]          first_address;
  logic [3:0]          lowest_index;
  logic [7:0]          lowest_address;
  logic                collecting;

  // Collars still show the last run's flags for two cycles after the clear
  assign collecting = (state == RUN) | (state == EXIT);

  always_comb begin
    lowest_index   = '0;
    lowest_address = '0;
    for (int i = MEMORIES - 1; i >= 0; i--) begin
      if (fail_q[i]) begin
        lowest_index   = 4'(i);
        lowest_address = fail_address[8*i +: 8];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_q        <= '0;
      any_fail      <= 1'b0;
      first_index   <= '0;
      first_address <= '0;
    end else if (command[CMD_CLEAR]) begin
      fail_q        <= '0;
      any_fail      <= 1'b0;
      first_index   <= '0;
      first_address <= '0;
    end else if (collecting) begin
      fail_q <= fail;
      if (!any_fail && (fail_q != '0)) begin
        any_fail      <= 1'b1;
        first_index   <= lowest_index;
        first_address <= lowest_address;
      end
    end
  end

  assign result = {any_fail, first_address, first_index, 1'b0, fail_q};

endmodule
