`timescale 1ns / 1ps

module triangle_model #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         leaf_req_valid,
  output logic         leaf_req_ready,
  input  logic [7:0]   leaf_req_id,
  input  logic [31:0]  leaf_req_addr,
  input  logic [3:0]   leaf_req_count,
  input  logic [255:0] leaf_req_ray,
  output logic         leaf_rsp_valid,
  input  logic         leaf_rsp_ready,
  output logic [7:0]   leaf_rsp_id,
  output logic         leaf_rsp_hit,
  output logic [31:0]  leaf_rsp_t,
  input  logic [31:0]  leaf_base
);

  localparam int IDS = 256;

  // settings
  int           latency_min = 2;
  int           latency_max = 2;
  logic         reorder = 1'b0;
  int           ready_percent = 100;
  int           stall_permille = 0;
  int           stall_min = 1;
  int           stall_max = 1;
  int           drop_percent = 0;
  int           return_percent = 100;

  // state
  int           errors = 0;
  int           cycle = 0;
  int           stall_left = 0;
  int           arrivals = 0;
  int unsigned  random_state = 32'h0bad_cafe;
  logic         pending [IDS];
  int           due [IDS];
  int           order [IDS];
  logic [32:0]  answer [IDS];
  logic         offered = 1'b0;
  logic [7:0]   offered_id = '0;
  logic [31:0]  offered_addr = '0;
  logic [3:0]   offered_count = '0;
  logic [255:0] offered_ray = '0;
  logic         returning = 1'b0;

  initial begin
    for (int id = 0; id < IDS; id++) begin
      pending[id] = 1'b0;
      due[id] = 0;
      order[id] = 0;
      answer[id] = '0;
    end
    leaf_req_ready = 1'b0;
    leaf_rsp_valid = 1'b0;
    leaf_rsp_id = '0;
    leaf_rsp_hit = 1'b0;
    leaf_rsp_t = '0;
  end

  task automatic seed(input int unsigned value);
    random_state = value ^ 32'h85eb_ca6b;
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

  function automatic int between(input int low, input int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(next_random() % unsigned'(high - low + 1));
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("%t ERROR triangle unit: %s", $realtime, message);
  endtask

  // the same function as triangle_unit in the reference model

  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h85eb_ca6b;
    x = x ^ (x >> 13);
    x = x * 32'hc2b2_ae35;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [31:0] rotate_left(input logic [31:0] value, input int amount);
    return (value << amount) | (value >> (32 - amount));
  endfunction

  function automatic logic [31:0] order_key(input logic [31:0] value);
    return value[31] ? ~value : (value | 32'h8000_0000);
  endfunction

  function automatic logic real_le(input logic [31:0] a, input logic [31:0] b);
    if (a[30:0] == 0 && b[30:0] == 0) begin
      return 1'b1;
    end
    return order_key(a) <= order_key(b);
  endfunction

  function automatic logic [32:0] leaf_answer(input logic [23:0] leaf_index, input logic [3:0] count,
                                            input logic [255:0] ray);
    logic [31:0] seed_value;
    logic [31:0] hash;
    logic [31:0] t;
    logic        candidate;
    seed_value = {4'b0, count, leaf_index};
    seed_value = seed_value ^ ray[31:0];
    seed_value = seed_value ^ rotate_left(ray[63:32], 8);
    seed_value = seed_value ^ rotate_left(ray[95:64], 16);
    hash = mix32(seed_value);
    candidate = {28'b0, hash[3:0]} < {28'b0, count};
    t = {1'b0, 8'(8'd127 + {5'b0, hash[6:4]}), hash[29:7]};
    if (candidate && real_le(ray[223:192], t) && real_le(t, ray[255:224])) begin
      return {1'b1, t};
    end
    return 33'b0;
  endfunction

  always @(posedge clk) begin
    int          pick;
    int          candidates;
    logic [31:0] index;

    if (!rst_n) begin
      // the triangle unit drops what it holds for the unit under the cluster reset
      for (int id = 0; id < IDS; id++) begin
        pending[id] = 1'b0;
      end
      offered = 1'b0;
      returning = 1'b0;
      stall_left = 0;
      leaf_req_ready <= 1'b0;
      leaf_rsp_valid <= 1'b0;
    end else begin
      cycle++;

      // request stability
      if (offered && !(leaf_req_valid && leaf_req_id == offered_id && leaf_req_addr == offered_addr
                       && leaf_req_count == offered_count && leaf_req_ray == offered_ray)) begin
        fail($sformatf("leaf request of ray %02h withdrawn or changed before it was taken", offered_id));
      end
      offered = leaf_req_valid && !leaf_req_ready;
      offered_id = leaf_req_id;
      offered_addr = leaf_req_addr;
      offered_count = leaf_req_count;
      offered_ray = leaf_req_ray;

      // request
      if (leaf_req_valid && leaf_req_ready) begin
        index = (leaf_req_addr - leaf_base) >> 6;
        if (int'(leaf_req_id[7:6]) >= LANES) begin
          fail($sformatf("leaf request id %02h names lane %0d", leaf_req_id, leaf_req_id[7:6]));
        end else if (pending[leaf_req_id]) begin
          fail($sformatf("second leaf request of ray %02h before its return", leaf_req_id));
        end else begin
          pending[leaf_req_id] = 1'b1;
          due[leaf_req_id] = cycle + between(latency_min, latency_max);
          order[leaf_req_id] = arrivals++;
          answer[leaf_req_id] = leaf_answer(index[23:0], leaf_req_count, leaf_req_ray);
        end
      end

      // return, held until taken
      if (returning && leaf_rsp_ready) begin
        returning = 1'b0;
      end
      if (!returning && int'(next_random() % 100) < return_percent) begin
        pick = -1;
        candidates = 0;
        for (int id = 0; id < IDS; id++) begin
          if (pending[id] && due[id] <= cycle) begin
            candidates++;
            if (pick < 0) begin
              pick = id;
            end else if (reorder) begin
              if (next_random() % unsigned'(candidates) == 0) begin
                pick = id;
              end
            end else if (order[id] < order[pick]) begin
              pick = id;
            end
          end
        end
        if (pick >= 0) begin
          pending[pick] = 1'b0;
          returning = 1'b1;
          leaf_rsp_id <= 8'(pick);
          leaf_rsp_hit <= answer[pick][32];
          leaf_rsp_t <= answer[pick][31:0];
        end
      end
      leaf_rsp_valid <= returning;

      // ready: random, long stalls, and drops just after a request is taken
      if (stall_left > 0) begin
        stall_left--;
        leaf_req_ready <= 1'b0;
      end else if (stall_permille > 0 && int'(next_random() % 1000) < stall_permille) begin
        stall_left = between(stall_min, stall_max);
        leaf_req_ready <= 1'b0;
      end else if (leaf_req_valid && leaf_req_ready && int'(next_random() % 100) < drop_percent) begin
        stall_left = between(1, 12);
        leaf_req_ready <= 1'b0;
      end else begin
        leaf_req_ready <= int'(next_random() % 100) < ready_percent;
      end
    end
  end

endmodule
