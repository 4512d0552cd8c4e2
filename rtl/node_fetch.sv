module node_fetch #(
  parameter int LANES = 4,
  parameter int ENTRIES = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [1:0]              phase,
  input  logic [LANES-1:0]        request_valid,
  input  logic [31:6]             cfg_node_base,
  input  logic [LANES-1:0][23:0]  request_index,
  input  logic [LANES-1:0][4:0]   request_slot,
  output logic [LANES-1:0]        request_take,
  output logic                    node_req_valid,
  input  logic                    node_req_ready,
  output logic [31:0]             node_req_addr,
  output logic [6:0]              node_req_tag,
  input  logic                    node_rsp_valid,
  input  logic [6:0]              node_rsp_tag,
  input  logic [511:0]            node_rsp_data,
  output logic                    node_rsp_credit,
  output logic [LANES-1:0]        fill_valid,
  output logic [LANES-1:0][4:0]   fill_slot,
  output logic [LANES-1:0][255:0] fill_data,
  output logic                    idle
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int ENTRY_BITS = $clog2(ENTRIES);
  localparam int COUNT_BITS = $clog2(ENTRIES + LANES + 1);

  // Request arbitration into a two-entry queue, whose head goes to the
  // output register with the node base added. A request is taken only
  // while the second entry is free, so taking a lane's request never
  // depends on node_req_ready, whose path into the lanes' registers would
  // otherwise be long.
  logic                 request_found;
  logic                 request_accept;
  logic [LANE_BITS-1:0] request_lane;
  logic [LANE_BITS-1:0] request_last;
  logic [LANE_BITS-1:0] request_start;
  logic [23:0]          pick_index;
  logic [6:0]           pick_tag;
  logic                 output_free;
  logic                 head_valid;
  logic [23:0]          head_index;
  logic [6:0]           head_tag;
  logic                 head_move;
  logic                 head_load;
  logic                 skid_valid;
  logic [23:0]          skid_index;
  logic [6:0]           skid_tag;

  assign request_start = (request_last == LANE_BITS'(LANES - 1)) ? '0 : request_last + 1'b1;

  round_robin_pick #(
    .WIDTH      (LANES),
    .INDEX_BITS (LANE_BITS)
  ) u_request_pick (
    .request (request_valid),
    .start   (request_start),
    .found   (request_found),
    .index   (request_lane)
  );

  assign request_accept = request_found && !skid_valid;
  assign pick_index = request_index[request_lane];
  assign pick_tag = {2'(request_lane), request_slot[request_lane]};
  assign output_free = !node_req_valid || node_req_ready;
  assign head_move = output_free && head_valid;
  assign head_load = head_move ? skid_valid || request_accept : request_accept && !head_valid;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      request_take[lane] = request_accept && request_lane == LANE_BITS'(lane);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_req_valid <= 1'b0;
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      request_last <= '0;
    end else begin
      if (output_free) begin
        node_req_valid <= head_valid;
      end
      if (head_move) begin
        head_valid <= skid_valid || request_accept;
        skid_valid <= 1'b0;
      end else if (request_accept) begin
        head_valid <= 1'b1;
        skid_valid <= head_valid;
      end
      if (request_accept) begin
        request_last <= request_lane;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_move) begin
      node_req_addr <= {cfg_node_base + 26'(head_index), 6'd0};
      node_req_tag <= head_tag;
    end
    if (head_load) begin
      head_index <= skid_valid ? skid_index : pick_index;
      head_tag <= skid_valid ? skid_tag : pick_tag;
    end
    if (request_accept) begin
      skid_index <= pick_index;
      skid_tag <= pick_tag;
    end
  end

  // response register at the north edge
  logic         response_valid;
  logic [6:0]   response_tag;
  logic [511:0] response_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= node_rsp_valid;
    end
  end

  // loaded every cycle: a hold would cost a multiplexer on each bit
  always_ff @(posedge clk) begin
    response_tag <= node_rsp_tag;
    response_data <= node_rsp_data;
  end

  // Response pool. Its entries hold the complement of the data, because the
  // flip-flops drive only an inverted output and a true copy of the
  // response register would cost an inverter on each bit.
  logic [ENTRIES-1:0] entry_valid;
  logic [6:0]         entry_tag [ENTRIES];
  logic [511:0]       entry_data [ENTRIES];
  logic [ENTRY_BITS-1:0] entry_free;

  always_comb begin
    entry_free = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!entry_valid[entry]) begin
        entry_free = ENTRY_BITS'(entry);
      end
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (response_valid && entry_free == ENTRY_BITS'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [6:0]   tag;
    logic [511:0] data_inverted;

    always_ff @(posedge entry_clk) begin
      tag <= response_tag;
      data_inverted <= ~response_data;
    end

    assign entry_tag[entry] = tag;
    assign entry_data[entry] = ~data_inverted;
  end

  // the half that the lanes write in this cycle
  logic [255:0] entry_half [ENTRIES];

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_half[entry] = phase[0] ? entry_data[entry][511:256] : entry_data[entry][255:0];
    end
  end

  // drain: each lane takes one entry a frame, chosen in cycle 1 and
  // written in cycles 2 and 3; the response being written into the pool
  // in cycle 1 can be chosen as well
  logic [ENTRIES-1:0]      incoming;
  logic [6:0]              candidate_tag [ENTRIES];
  logic [LANES-1:0]        drain_found;
  logic [LANES-1:0][ENTRY_BITS-1:0] drain_entry;
  logic [LANES-1:0][ENTRY_BITS-1:0] drain_last;
  logic [ENTRIES-1:0]               drain_done;
  logic [LANES-1:0]                 chosen;
  logic [COUNT_BITS-1:0]            written_count;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      incoming[entry] = response_valid && entry_free == ENTRY_BITS'(entry);
      candidate_tag[entry] = incoming[entry] ? response_tag : entry_tag[entry];
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_drain
    logic [ENTRIES-1:0]    candidate;
    logic [ENTRY_BITS-1:0] candidate_entry;

    always_comb begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        candidate[entry] = (entry_valid[entry] || incoming[entry]) && candidate_tag[entry][6:5] == 2'(lane);
      end
    end

    round_robin_pick #(
      .WIDTH (ENTRIES)
    ) u_drain_pick (
      .request (candidate),
      .start   (drain_last[lane] + 1'b1),
      .found   (chosen[lane]),
      .index   (candidate_entry)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        drain_found[lane] <= 1'b0;
        drain_last[lane] <= '0;
      end else if (phase == 2'd1) begin
        drain_found[lane] <= chosen[lane];
        if (chosen[lane]) begin
          drain_last[lane] <= candidate_entry;
        end
      end else if (phase == 2'd3) begin
        drain_found[lane] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (phase == 2'd1) begin
        drain_entry[lane] <= candidate_entry;
      end
    end

    assign fill_valid[lane] = drain_found[lane];
    assign fill_slot[lane] = entry_tag[drain_entry[lane]][4:0];
    assign fill_data[lane] = entry_half[drain_entry[lane]];
  end

  always_comb begin
    drain_done = '0;
    written_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (phase == 2'd3 && drain_found[lane]) begin
        drain_done[drain_entry[lane]] = 1'b1;
        written_count = written_count + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (incoming[entry]) begin
          entry_valid[entry] <= 1'b1;
        end else if (drain_done[entry]) begin
          entry_valid[entry] <= 1'b0;
        end
      end
    end
  end

  // credits: one for each entry after reset, then one for each entry
  // written into its lane, the first in the cycle after the entry's second
  // write
  logic [4:0]            start_count;
  logic                  start_window;
  logic                  start_over;
  logic [COUNT_BITS-1:0] credit_owed;
  logic [COUNT_BITS-1:0] credit_due;
  logic                  credit_give;

  assign start_window = start_count >= 5'd7 && start_count < 5'(7 + ENTRIES);
  assign start_over = start_count == 5'(8 + ENTRIES);
  assign credit_due = credit_owed + written_count;
  assign credit_give = start_over && credit_due != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_count <= '0;
      credit_owed <= '0;
      node_rsp_credit <= 1'b0;
    end else begin
      if (!start_over) begin
        start_count <= start_count + 5'd1;
      end
      credit_owed <= credit_due - COUNT_BITS'(credit_give);
      node_rsp_credit <= start_window || credit_give;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= !node_req_valid && !head_valid && !skid_valid && !response_valid && entry_valid == '0 && credit_owed == '0 && start_over;
    end
  end

  // credits held by the L1, in flight and owed always add up to the pool
  logic [COUNT_BITS-1:0] l1_credits;
  logic [COUNT_BITS-1:0] pool_count;

  always_comb begin
    pool_count = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      pool_count = pool_count + COUNT_BITS'(entry_valid[entry]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l1_credits <= '0;
    end else begin
      l1_credits <= l1_credits + COUNT_BITS'(node_rsp_credit) - COUNT_BITS'(node_rsp_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (l1_credits <= COUNT_BITS'(ENTRIES));
      assert (!(node_rsp_valid && l1_credits == '0));
      if (start_over) begin
        assert (l1_credits + COUNT_BITS'(response_valid) + pool_count + credit_owed + COUNT_BITS'(node_rsp_credit) == COUNT_BITS'(ENTRIES));
      end
      if (response_valid) begin
        assert (!entry_valid[entry_free]);
        assert (entry_valid != '1);
        assert (32'(response_tag[6:5]) < LANES);
      end
    end
  end

endmodule
