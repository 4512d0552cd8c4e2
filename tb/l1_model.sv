`timescale 1ns / 1ps

module l1_model #(
  parameter int LANES = 4,
  parameter int POOL = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         node_req_valid,
  output logic         node_req_ready,
  input  logic [31:0]  node_req_addr,
  input  logic [6:0]   node_req_tag,
  output logic         node_rsp_valid,
  output logic [6:0]   node_rsp_tag,
  output logic [511:0] node_rsp_data,
  input  logic         node_rsp_credit,
  input  logic [31:0]  node_base
);

  localparam int NODE_TABLE = 1024;
  localparam int TAGS = 128;

  logic [511:0] nodes [NODE_TABLE];
  int           node_first = 0;
  int           node_count = 0;

  // settings
  int           latency_min = 100;
  int           latency_max = 100;
  int           lane_skew = 0;
  logic         reorder = 1'b0;
  int           ready_percent = 100;
  int           stall_permille = 0;
  int           stall_min = 1;
  int           stall_max = 1;

  // state
  int           errors = 0;
  int           cycle = 0;
  int           credits = 0;
  int           credits_before_first = 0;
  logic         responded = 1'b0;
  int           arrivals = 0;
  int           outstanding = 0;
  int           stall_left = 0;
  int unsigned  random_state = 32'h1234_5678;
  logic         pending [TAGS];
  int           due [TAGS];
  int           order [TAGS];
  int           node_of [TAGS];
  int           fills [4];
  int           credit_waits = 0;
  logic         offered = 1'b0;
  logic [31:0]  offered_addr = '0;
  logic [6:0]   offered_tag = '0;

  initial begin
    for (int tag = 0; tag < TAGS; tag++) begin
      pending[tag] = 1'b0;
      due[tag] = 0;
      order[tag] = 0;
      node_of[tag] = 0;
    end
    for (int lane = 0; lane < 4; lane++) begin
      fills[lane] = 0;
    end
    node_req_ready = 1'b0;
    node_rsp_valid = 1'b0;
    node_rsp_tag = '0;
    node_rsp_data = '0;
  end

  task automatic load(input string file, input int first, input int count);
    $readmemh(file, nodes);
    node_first = first;
    node_count = count;
  endtask

  task automatic seed(input int unsigned value);
    random_state = value ^ 32'h9e37_79b9;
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

  function automatic logic ready_now();
    if (stall_left > 0) begin
      stall_left--;
      return 1'b0;
    end
    if (stall_permille > 0 && int'(next_random() % 1000) < stall_permille) begin
      stall_left = between(stall_min, stall_max);
      return 1'b0;
    end
    return int'(next_random() % 100) < ready_percent;
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("%t ERROR l1: %s", $realtime, message);
  endtask

  always @(posedge clk) begin
    int          pick;
    int          candidates;
    logic [31:0] index;

    if (!rst_n) begin
      // the L1 forgets everything it holds for the unit under the cluster reset
      for (int tag = 0; tag < TAGS; tag++) begin
        pending[tag] = 1'b0;
      end
      credits = 0;
      credits_before_first = 0;
      responded = 1'b0;
      outstanding = 0;
      offered = 1'b0;
      stall_left = 0;
      node_req_ready <= 1'b0;
      node_rsp_valid <= 1'b0;
    end else begin
      cycle++;

      // request stability
      if (offered && !(node_req_valid && node_req_addr == offered_addr && node_req_tag == offered_tag)) begin
        fail($sformatf("node request tag %0d address %08h withdrawn or changed before it was taken",
                       offered_tag, offered_addr));
      end
      offered = node_req_valid && !node_req_ready;
      offered_addr = node_req_addr;
      offered_tag = node_req_tag;

      // credits
      if (node_rsp_credit) begin
        credits++;
        if (outstanding > 0) begin
          outstanding--;
        end
        if (!responded) begin
          credits_before_first++;
        end
        if (credits + outstanding > POOL) begin
          fail($sformatf("credit makes %0d held plus %0d in the pool, more than the pool of %0d",
                         credits, outstanding, POOL));
        end
      end

      // request
      if (node_req_valid && node_req_ready) begin
        index = (node_req_addr - node_base) >> 6;
        if (int'(node_req_tag[6:5]) >= LANES) begin
          fail($sformatf("node request tag %02h names lane %0d", node_req_tag, node_req_tag[6:5]));
        end else if (pending[node_req_tag]) begin
          fail($sformatf("node request reuses tag %02h before its response", node_req_tag));
        end else if (node_req_addr[5:0] != 0 || index < node_first || index >= node_first + node_count) begin
          fail($sformatf("node request address %08h is no node of the scene (NODE_BASE %08h)",
                         node_req_addr, node_base));
        end else begin
          pending[node_req_tag] = 1'b1;
          due[node_req_tag] = cycle + between(latency_min, latency_max) + lane_skew * int'(node_req_tag[6:5]);
          order[node_req_tag] = arrivals++;
          node_of[node_req_tag] = int'(index);
        end
      end

      // response, only while a credit is held
      pick = -1;
      if (credits == 0) begin
        for (int tag = 0; tag < TAGS; tag++) begin
          if (pending[tag] && due[tag] <= cycle) begin
            credit_waits++;
            break;
          end
        end
      end
      if (credits > 0) begin
        candidates = 0;
        for (int tag = 0; tag < TAGS; tag++) begin
          if (pending[tag] && due[tag] <= cycle) begin
            candidates++;
            if (pick < 0) begin
              pick = tag;
            end else if (reorder) begin
              if (next_random() % unsigned'(candidates) == 0) begin
                pick = tag;
              end
            end else if (due[tag] < due[pick] || (due[tag] == due[pick] && order[tag] < order[pick])) begin
              pick = tag;
            end
          end
        end
      end
      if (pick >= 0) begin
        if (!responded && credits_before_first != POOL) begin
          fail($sformatf("%0d credits before the first response after reset, not %0d",
                         credits_before_first, POOL));
        end
        responded = 1'b1;
        credits--;
        outstanding++;
        pending[pick] = 1'b0;
        fills[pick / 32]++;
        node_rsp_valid <= 1'b1;
        node_rsp_tag <= 7'(pick);
        node_rsp_data <= nodes[node_of[pick]];
      end else begin
        node_rsp_valid <= 1'b0;
      end

      node_req_ready <= ready_now();
    end
  end

endmodule
