module bist #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               bist_start,
  input  logic               core_idle,
  output logic               drain,
  output logic               bist_active,
  output logic               bist_ce,
  output logic               bist_we,
  output logic [5:0]         bist_addr,
  output logic               bist_value,
  output logic               bist_checker,
  output logic               bist_clear,
  input  logic [3*LANES-1:0] bank_fail,
  output logic               done,
  output logic [11:0]        fail,
  output logic [15:0]        cycles
);

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    WAIT_IDLE,
    MARCH,
    FINISH,
    HOLD
  } bist_state_t;

  // start request from the TAP
  logic start;
  logic armed;

  sync_2ff u_start_sync (
    .clk (clk),
    .d   (bist_start),
    .q   (start)
  );

  // march position: background, element, address count and read or write half
  logic       background;
  logic [2:0] element;
  logic [5:0] count;
  logic       second_half;
  logic       two_ops;
  logic       is_write;
  logic       read_value;
  logic       write_value;
  logic       descending;
  logic       element_end;
  logic       last_op;

  assign two_ops = (element != 3'd0) & (element != 3'd5);
  assign is_write = (element == 3'd0) | second_half;
  assign read_value = (element == 3'd2) | (element == 3'd4);
  assign write_value = (element == 3'd1) | (element == 3'd3);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign element_end = (count == 6'd63) & (~two_ops | second_half);
  assign last_op = background & (element == 3'd5) & element_end;

  // controller
  // A ray can still be taken on the edge after drain rises, and the core's idle
  // flag is two registers behind the input register, so the wait for idle starts
  // three cycles after the request.
  bist_state_t state;
  bist_state_t state_next;
  logic [1:0]  tail;

  always_comb begin
    state_next = state;
    if (!start) begin
      state_next = IDLE;
    end else begin
      case (state)
        IDLE:      state_next = armed ? SETTLE : IDLE;
        SETTLE:    state_next = (tail == 2'd2) ? WAIT_IDLE : SETTLE;
        WAIT_IDLE: state_next = core_idle ? MARCH : WAIT_IDLE;
        MARCH:     state_next = last_op ? FINISH : MARCH;
        FINISH:    state_next = (tail == 2'd3) ? HOLD : FINISH;
        HOLD:      state_next = HOLD;
        default:   state_next = IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      armed <= 1'b0;
      drain <= 1'b0;
      bist_active <= 1'b0;
      bist_clear <= 1'b0;
      tail <= 2'd0;
    end else begin
      state <= state_next;
      armed <= armed | ~start;
      drain <= state_next != IDLE;
      bist_active <= (state_next == MARCH) | (state_next == FINISH) | (state_next == HOLD);
      bist_clear <= (state == WAIT_IDLE) & (state_next == MARCH);
      tail <= ((state == SETTLE || state == FINISH) && state_next == state) ? tail + 2'd1 : 2'd0;
    end
  end

  // march sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      background <= 1'b0;
      element <= 3'd0;
      count <= 6'd0;
      second_half <= 1'b0;
    end else if (state != MARCH) begin
      background <= 1'b0;
      element <= 3'd0;
      count <= 6'd0;
      second_half <= 1'b0;
    end else if (two_ops && !second_half) begin
      second_half <= 1'b1;
    end else begin
      second_half <= 1'b0;
      count <= count + 6'd1;
      if (element_end) begin
        element <= (element == 3'd5) ? 3'd0 : element + 3'd1;
        background <= background | (element == 3'd5);
      end
    end
  end

  // memory operation, registered for the broadcast to every bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      bist_addr <= 6'd0;
      bist_value <= 1'b0;
      bist_checker <= 1'b0;
    end else begin
      bist_ce <= (state == MARCH) & start;
      bist_we <= is_write;
      bist_addr <= descending ? ~count : count;
      bist_value <= is_write ? write_value : read_value;
      bist_checker <= background;
    end
  end

  // results
  // The TAP reads fail and cycles behind a two-flop copy of done, so they change
  // only on the edge on which done rises. A start request or a core reset clears
  // done alone, and the run counts its cycles apart.
  logic [11:0] fail_next;
  logic [15:0] run_cycles;

  always_comb begin
    fail_next = '0;
    fail_next[3*LANES-1:0] = bank_fail;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || state == IDLE) begin
      run_cycles <= '0;
    end else if (bist_ce || state == FINISH) begin
      run_cycles <= run_cycles + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else if (state == IDLE && state_next == SETTLE) begin
      done <= 1'b0;
    end else if (state == FINISH && state_next == HOLD) begin
      done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && state == FINISH && state_next == HOLD) begin
      fail <= fail_next;
      cycles <= run_cycles + 16'd1;
    end
  end

endmodule
