module leaf_port #(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [1:0]              phase,
  input  logic [2:0]              reserve,
  output logic                    leaf_allowed,
  input  logic [LANES-1:0]        request_valid,
  input  logic [LANES-1:0][5:0]   request_row,
  input  logic [LANES-1:0][31:6]  request_addr,
  input  logic [LANES-1:0][3:0]   request_count,
  input  logic [LANES-1:0][255:0] request_ray,
  output logic [LANES-1:0]        request_take,
  output logic                    leaf_req_valid,
  input  logic                    leaf_req_ready,
  output logic [7:0]              leaf_req_id,
  output logic [31:0]             leaf_req_addr,
  output logic [3:0]              leaf_req_count,
  output logic [255:0]            leaf_req_ray,
  input  logic                    leaf_rsp_valid,
  output logic                    leaf_rsp_ready,
  input  logic [7:0]              leaf_rsp_id,
  input  logic                    leaf_rsp_hit,
  input  logic [31:0]             leaf_rsp_t,
  output logic [LANES-1:0]        return_valid,
  output logic [LANES-1:0][5:0]   return_row,
  output logic [LANES-1:0]        return_hit,
  output logic [LANES-1:0][31:0]  return_t,
  input  logic [LANES-1:0]        return_take,
  output logic                    idle
);

  localparam int ENTRIES = 8;
  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  // lane l writes its request in cycle (l + 3) mod 4, from the end of its
  // warp's frame on
  logic [1:0]           write_turn;
  logic                 write_valid;
  logic [LANE_BITS-1:0] write_lane;
  logic [7:0]           write_id;
  logic [31:6]          write_addr;
  logic [3:0]           write_count;
  logic [255:0]         write_ray;

  assign write_turn = phase - 2'd3;
  assign write_lane = LANE_BITS'(write_turn);

  always_comb begin
    write_valid = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (write_turn == 2'(lane) && request_valid[lane]) begin
        write_valid = 1'b1;
      end
    end
  end

  assign write_id = {2'(write_lane), request_row[write_lane]};
  assign write_addr = request_addr[write_lane];
  assign write_count = request_count[write_lane];
  assign write_ray = request_ray[write_lane];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      request_take[lane] = write_valid && write_lane == LANE_BITS'(lane);
    end
  end

  // request buffer
  logic [ENTRIES-1:0] entry_valid;
  logic [2:0]         entry_free;
  logic [7:0]         entry_id [ENTRIES];
  logic [31:6]        entry_addr [ENTRIES];
  logic [3:0]         entry_count [ENTRIES];
  logic [255:0]       entry_ray [ENTRIES];

  always_comb begin
    entry_free = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!entry_valid[entry]) begin
        entry_free = 3'(entry);
      end
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write_valid && entry_free == 3'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [7:0]   id;
    logic [31:6]  addr;
    logic [3:0]   count;
    logic [255:0] ray;

    always_ff @(posedge entry_clk) begin
      id <= write_id;
      addr <= write_addr;
      count <= write_count;
      ray <= write_ray;
    end

    assign entry_id[entry] = id;
    assign entry_addr[entry] = addr;
    assign entry_count[entry] = count;
    assign entry_ray[entry] = ray;
  end

  // output register, one request a cycle
  logic       send_load;
  logic       send_found;
  logic [2:0] send_entry;
  logic [2:0] send_last;
  logic       send;

  round_robin_pick #(
    .WIDTH (ENTRIES)
  ) u_send_pick (
    .request (entry_valid),
    .start   (send_last + 3'd1),
    .found   (send_found),
    .index   (send_entry)
  );

  assign send_load = !leaf_req_valid || leaf_req_ready;
  assign send = send_load && send_found;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leaf_req_valid <= 1'b0;
      send_last <= '0;
    end else if (send_load) begin
      leaf_req_valid <= send_found;
      if (send_found) begin
        send_last <= send_entry;
      end
    end
  end

  // the ray register holds the complement, which the flip-flops' inverted
  // output turns back at the port without an inverter on each bit
  logic [255:0] leaf_req_ray_inverted;

  always_ff @(posedge clk) begin
    if (send) begin
      leaf_req_id <= entry_id[send_entry];
      leaf_req_addr <= {entry_addr[send_entry], 6'd0};
      leaf_req_count <= entry_count[send_entry];
      leaf_req_ray_inverted <= ~entry_ray[send_entry];
    end
  end

  assign leaf_req_ray = ~leaf_req_ray_inverted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (write_valid && entry_free == 3'(entry)) begin
          entry_valid[entry] <= 1'b1;
        end else if (send && send_entry == 3'(entry)) begin
          entry_valid[entry] <= 1'b0;
        end
      end
    end
  end

  // free entries, less those reserved by leaf warps still to be written
  logic [3:0] free_count;
  logic [3:0] free_next;

  assign free_next = free_count - 4'(reserve) + 4'(send);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= 4'(ENTRIES);
      leaf_allowed <= 1'b0;
    end else begin
      free_count <= free_next;
      leaf_allowed <= 32'(free_next) >= LANES;
    end
  end

  // leaf returns: two-entry input queue, then one register a lane
  logic [1:0]  queue_valid;
  logic        queue_head;
  logic        queue_tail;
  logic [7:0]  queue_id [2];
  logic        queue_hit [2];
  logic [31:0] queue_t [2];
  logic        accept;
  logic        move;
  logic [1:0]  head_lane;
  logic [1:0]  queue_used;
  logic [1:0]  queue_used_next;

  assign accept = leaf_rsp_valid && leaf_rsp_ready;
  assign head_lane = queue_id[queue_head][7:6];
  assign move = queue_valid[queue_head] && (!return_valid[LANE_BITS'(head_lane)] || return_take[LANE_BITS'(head_lane)]);
  assign queue_used = 2'(queue_valid[0]) + 2'(queue_valid[1]);
  assign queue_used_next = queue_used + 2'(accept) - 2'(move);

  // the entry at the tail is empty whenever ready is high
  always_ff @(posedge clk) begin
    if (leaf_rsp_ready) begin
      queue_id[queue_tail] <= leaf_rsp_id;
      queue_hit[queue_tail] <= leaf_rsp_hit;
      queue_t[queue_tail] <= leaf_rsp_t;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_head <= 1'b0;
      queue_tail <= 1'b0;
      leaf_rsp_ready <= 1'b0;
    end else begin
      if (accept) begin
        queue_valid[queue_tail] <= 1'b1;
        queue_tail <= !queue_tail;
      end
      if (move) begin
        queue_valid[queue_head] <= 1'b0;
        queue_head <= !queue_head;
      end
      leaf_rsp_ready <= queue_used_next < 2'd2;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_return
    logic load;

    assign load = move && head_lane == 2'(lane);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        return_valid[lane] <= 1'b0;
      end else if (load) begin
        return_valid[lane] <= 1'b1;
      end else if (return_take[lane]) begin
        return_valid[lane] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        return_row[lane] <= queue_id[queue_head][5:0];
        return_hit[lane] <= queue_hit[queue_head];
        return_t[lane] <= queue_t[queue_head];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= !leaf_req_valid && entry_valid == '0 && free_count == 4'(ENTRIES) && queue_valid == '0 && return_valid == '0;
    end
  end

  // a reserved entry is always there for the write, and returns name a lane
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (free_count <= 4'(ENTRIES));
      if (write_valid) begin
        assert (!entry_valid[entry_free]);
      end
      if (reserve != 3'd0) begin
        assert (32'(free_count) >= LANES);
      end
      if (accept) begin
        assert (32'(leaf_rsp_id[7:6]) < LANES);
        assert (!queue_valid[queue_tail]);
      end
    end
  end

endmodule
