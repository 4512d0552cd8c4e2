`timescale 1ns / 1ps

module tap_driver (
  input  logic tck,
  input  logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  typedef enum logic [3:0] {
    RESET, IDLE, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } state_t;

  int     errors = 0;
  state_t state = RESET;
  realtime update_time = 0;

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
  end

  task automatic fail(input string message);
    errors++;
    $display("%t ERROR tap: %s", $realtime, message);
  endtask

  function automatic state_t next_state(input state_t current, input logic select);
    case (current)
      RESET:      return select ? RESET : IDLE;
      IDLE:       return select ? SELECT_DR : IDLE;
      SELECT_DR:  return select ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return select ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:   return select ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:   return select ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:   return select ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:   return select ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:  return select ? SELECT_DR : IDLE;
      SELECT_IR:  return select ? RESET : CAPTURE_IR;
      CAPTURE_IR: return select ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:   return select ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:   return select ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:   return select ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:   return select ? UPDATE_IR : SHIFT_IR;
      default:    return select ? SELECT_DR : IDLE;
    endcase
  endfunction

  // expected controller state, and tdo low outside the shift states
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= RESET;
    end else begin
      if (state != SHIFT_DR && state != SHIFT_IR && tdo !== 1'b0) begin
        fail($sformatf("tdo is %b in state %s", tdo, state.name()));
      end
      state <= next_state(state, tms);
    end
  end

  task automatic step(input logic select, input logic data, output logic seen);
    @(negedge tck);
    if (state == UPDATE_DR) begin
      update_time = $realtime;
    end
    tms = select;
    tdi = data;
    @(posedge tck);
    seen = tdo;
  endtask

  task automatic go_idle();
    logic seen;
    for (int count = 0; count < 5; count++) begin
      step(1'b1, 1'b0, seen);
    end
    step(1'b0, 1'b0, seen);
  endtask

  // from Run-Test/Idle back to Run-Test/Idle; a pause after bit pause_at, and
  // no shift at all (Capture to Exit1) when length is 0
  task automatic scan(input logic ir, input logic [63:0] data, input int length, input int pause_at,
                      output logic [63:0] captured);
    logic seen;
    captured = '0;
    step(1'b1, 1'b0, seen);
    if (ir) begin
      step(1'b1, 1'b0, seen);
    end
    step(1'b0, 1'b0, seen);
    if (length == 0) begin
      step(1'b1, 1'b0, seen);
    end else begin
      step(1'b0, 1'b0, seen);
      for (int bit_index = 0; bit_index < length; bit_index++) begin
        step(bit_index == length - 1 || bit_index == pause_at, data[bit_index], seen);
        captured[bit_index] = seen;
        if (bit_index == pause_at && bit_index != length - 1) begin
          step(1'b0, 1'b0, seen);
          step(1'b0, 1'b0, seen);
          step(1'b1, 1'b0, seen);
          step(1'b0, 1'b0, seen);
        end
      end
    end
    step(1'b1, 1'b0, seen);
    step(1'b0, 1'b0, seen);
  endtask

  task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
    logic [63:0] bits;
    scan(1'b1, {60'b0, code}, 4, -1, bits);
    captured = bits[3:0];
  endtask

  task automatic shift_dr(input logic [63:0] data, input int length, output logic [63:0] captured);
    scan(1'b0, data, length, -1, captured);
  endtask

  task automatic instruction(input logic [3:0] code);
    logic [3:0] captured;
    shift_ir(code, captured);
    if (captured !== 4'b0101) begin
      fail($sformatf("instruction register captured %b, expected 0101", captured));
    end
  endtask

endmodule
