`timescale 1ns / 1ps

module result_sink (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        result_valid,
  output logic        result_ready,
  input  logic [7:0]  result_id,
  input  logic [31:0] result_t,
  input  logic        result_hit,
  input  logic        result_overflow
);

  // settings
  int          ready_percent = 100;
  int          stall_permille = 0;
  int          stall_min = 1;
  int          stall_max = 1;

  // state
  int          errors = 0;
  int          stall_left = 0;
  int unsigned random_state = 32'h6a09_e667;
  logic        offered = 1'b0;
  logic [41:0] offered_fields = '0;

  initial begin
    result_ready = 1'b0;
  end

  task automatic seed(input int unsigned value);
    random_state = value ^ 32'hbb67_ae85;
    if (random_state == 0) begin
      random_state = 1;
    end
  endtask

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  always @(posedge clk) begin
    logic [41:0] fields;
    fields = {result_id, result_t, result_hit, result_overflow};

    // a result withdrawn by a core reset is dropped, as the ray is
    if (offered && core_rst_n && !(result_valid && fields == offered_fields)) begin
      errors++;
      $display("%t ERROR result port: result of ray %02h withdrawn or changed before it was taken",
               $realtime, offered_fields[41:34]);
    end
    offered = result_valid && !result_ready && core_rst_n;
    offered_fields = fields;

    if (!rst_n) begin
      stall_left = 0;
      result_ready <= 1'b0;
    end else if (stall_left > 0) begin
      stall_left--;
      result_ready <= 1'b0;
    end else if (stall_permille > 0 && int'(next_random() % 1000) < stall_permille) begin
      stall_left = int'(stall_min + next_random() % unsigned'(stall_max - stall_min + 1));
      result_ready <= 1'b0;
    end else begin
      result_ready <= int'(next_random() % 100) < ready_percent;
    end
  end

endmodule
