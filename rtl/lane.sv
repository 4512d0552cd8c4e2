module lane #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   frame,
  input  logic [23:0]  cfg_root_index,
  input  logic [31:6]  cfg_leaf_base,
  output logic         box_ready,
  output logic         leaf_ready,
  input  logic         issue_box,
  input  logic         issue_leaf,
  input  logic         new_valid,
  input  logic [7:0]   new_id,
  input  logic [255:0] new_ray,
  output logic         new_write,
  output logic         request_valid,
  output logic [23:0]  request_index,
  output logic [4:0]   request_slot,
  input  logic         request_take,
  input  logic         fill_valid,
  input  logic [4:0]   fill_slot,
  input  logic [255:0] fill_data,
  output logic         leaf_valid,
  output logic [5:0]   leaf_row,
  output logic [31:6]  leaf_addr,
  output logic [3:0]   leaf_count,
  output logic [255:0] leaf_ray,
  input  logic         leaf_take,
  input  logic         return_valid,
  input  logic [5:0]   return_row,
  input  logic         return_hit,
  input  logic [31:0]  return_t,
  output logic         return_take,
  input  logic         result_free,
  output logic         result_valid,
  output logic [5:0]   result_row,
  output logic [31:0]  result_t,
  output logic         result_hit,
  output logic         result_overflow,
  input  logic         taken_valid,
  input  logic [5:0]   taken_row,
  output logic         idle,
  input  logic         bist_active,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [5:0]   bist_addr,
  input  logic         bist_value,
  input  logic         bist_checker,
  input  logic         bist_clear,
  output logic [2:0]   bist_fail
);

  // The pushes are written in cycle 3 of the fourth frame of the visit, the
  // last cycle that the 16-cycle visit allows. That leaves room for the
  // ranks whenever slab_test gives its first result 4 to 7 cycles after its
  // start, which is checked below.
  localparam int PUSH_CYCLE = 15;
  localparam int PUSH_FRAMES = PUSH_CYCLE / 4;
  localparam int SLAB_LATENCY_MIN = 4;
  localparam int SLAB_LATENCY_MAX = 7;

  localparam int ROWS = 64;
  localparam int SLOTS = 32;
  localparam int STACK_ENTRIES = 9;

  localparam logic [2:0] RAY_FREE = 3'd0;
  localparam logic [2:0] RAY_FETCH = 3'd1;
  localparam logic [2:0] RAY_NODE_WAIT = 3'd2;
  localparam logic [2:0] RAY_BOX = 3'd3;
  localparam logic [2:0] RAY_LEAF = 3'd4;
  localparam logic [2:0] RAY_ACTIVE = 3'd5;
  localparam logic [2:0] RAY_DONE = 3'd6;
  localparam logic [2:0] RAY_RESULT = 3'd7;

  // the list that a ray joins from the depth and type of its stack
  function automatic logic [2:0] list_of(input logic [3:0] depth, input logic top_leaf);
    if (depth == 4'd0) begin
      return RAY_DONE;
    end
    return top_leaf ? RAY_LEAF : RAY_FETCH;
  endfunction

  // position of a stack entry in its word, modulo nine
  function automatic logic [3:0] wrap(input logic [4:0] position);
    if (position >= 5'd18) begin
      return 4'(position - 5'd18);
    end
    if (position >= 5'd9) begin
      return 4'(position - 5'd9);
    end
    return position[3:0];
  endfunction

  // One-hot ring position (bottom + offset) mod 9, for a bottom field read
  // from a stack word and an offset held one-hot in advance, so that the
  // read data pass no adder.
  function automatic logic [8:0] ring_place(input logic [3:0] bottom, input logic [8:0] offset);
    logic [8:0] bottom_hot;
    for (int place = 0; place < STACK_ENTRIES; place++) begin
      bottom_hot[place] = bottom == 4'(place);
    end
    ring_place = '0;
    for (int place = 0; place < STACK_ENTRIES; place++) begin
      for (int step = 0; step < STACK_ENTRIES; step++) begin
        if (offset[step] && bottom_hot[(place + STACK_ENTRIES - step) % STACK_ENTRIES]) begin
          ring_place[place] = 1'b1;
        end
      end
    end
  endfunction

  // a < b on 31 bits, written as a tree of bit pairs so that synthesis
  // starts from log depth rather than a ripple chain
  function automatic logic below_31(input logic [30:0] a, input logic [30:0] b);
    logic [31:0] less;
    logic [31:0] same;
    less = {1'b0, ~a & b};
    same = {1'b1, ~(a ^ b)};
    for (int width = 1; width < 32; width = width * 2) begin
      for (int low = 0; low < 32; low = low + 2 * width) begin
        less[low] = less[low + width] | (same[low + width] & less[low]);
        same[low] = same[low + width] & same[low];
      end
    end
    return less[0];
  endfunction

  // order of FP32 values as reals, with -0 equal to +0
  function automatic logic [31:0] order_key(input logic [31:0] value);
    if (value[30:0] == 31'd0) begin
      return 32'h8000_0000;
    end
    return value[31] ? ~value : {1'b1, value[30:0]};
  endfunction

  // frame position
  logic [1:0] phase;
  logic [1:0] frame_index;
  logic       even_frame;
  logic       phase0;
  logic       phase1;
  logic       phase2;
  logic       phase3;

  assign phase = frame[1:0];
  assign frame_index = frame[3:2];
  assign even_frame = !frame[2];
  assign phase0 = phase == 2'd0;
  assign phase1 = phase == 2'd1;
  assign phase2 = phase == 2'd2;
  assign phase3 = phase == 2'd3;

  // the frame index one-hot, kept in the lane so that the context selects
  // start from flip-flops nearby
  logic [3:0] frame_hot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_hot <= 4'b0001;
    end else if (phase3) begin
      frame_hot <= {frame_hot[2:0], frame_hot[3]};
    end
  end

  // Per-ray state. A ray in the fetch list with depth 0 still has its root
  // entry to fetch. The next-top flag tells, for a ray waiting for its leaf
  // return, whether the entry under the popped one is a leaf.
  logic [2:0] ray_state [ROWS];
  logic [3:0] ray_depth [ROWS];
  logic       ray_next_leaf [ROWS];
  logic       ray_overflow [ROWS];
  logic       ray_hit [ROWS];

  // rows without a ray
  logic [ROWS-1:0] free_map;

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      free_map[row] = ray_state[row] == RAY_FREE;
    end
  end

  // list picks, one list a cycle through a shared picker: leaf in cycle 1,
  // box in 2, fetch in 3 and done in 0, each after its own pops
  logic            fetch2_valid;
  logic [5:0]      fetch2_row;
  logic [ROWS-1:0] fetch_leaving;
  logic [2:0]      pick_state;
  logic [ROWS-1:0] pick_request;
  logic [5:0]      pick_start;
  logic            pick_found;
  logic [5:0]      pick_index;

  logic            box_found;
  logic [5:0]      box_row;
  logic [5:0]      box_last;
  logic            leaf_found;
  logic [5:0]      leaf_pick;
  logic [5:0]      leaf_last;
  logic            fetch_found;
  logic [5:0]      fetch_row;
  logic [5:0]      fetch_last;
  logic            done_found;
  logic [5:0]      done_row;
  logic [5:0]      done_last;

  // the ray popped in cycle 1 stays in the fetch list until cycle 3 ends
  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      fetch_leaving[row] = phase3 && fetch2_valid && fetch2_row == 6'(row);
    end
  end

  // a list is the set of rays in its state
  always_comb begin
    case (phase)
      2'd1: begin
        pick_state = RAY_LEAF;
        pick_start = leaf_last + 6'd1;
      end
      2'd2: begin
        pick_state = RAY_BOX;
        pick_start = box_last + 6'd1;
      end
      2'd3: begin
        pick_state = RAY_FETCH;
        pick_start = fetch_last + 6'd1;
      end
      default: begin
        pick_state = RAY_DONE;
        pick_start = done_last + 6'd1;
      end
    endcase
    for (int row = 0; row < ROWS; row++) begin
      pick_request[row] = ray_state[row] == pick_state && !fetch_leaving[row];
    end
  end

  round_robin_pick #(
    .WIDTH (ROWS)
  ) u_list_pick (
    .request (pick_request),
    .start   (pick_start),
    .found   (pick_found),
    .index   (pick_index)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      box_found <= 1'b0;
      leaf_found <= 1'b0;
      fetch_found <= 1'b0;
      done_found <= 1'b0;
      box_row <= '0;
      leaf_pick <= '0;
      fetch_row <= '0;
      done_row <= '0;
    end else begin
      case (phase)
        2'd1: begin
          leaf_found <= pick_found;
          leaf_pick <= pick_index;
        end
        2'd2: begin
          box_found <= pick_found;
          box_row <= pick_index;
        end
        2'd3: begin
          fetch_found <= pick_found;
          fetch_row <= pick_index;
        end
        default: begin
          done_found <= pick_found;
          done_row <= pick_index;
        end
      endcase
    end
  end

  // Fields of one ray a cycle. The depth is read for the box pick in cycle
  // 0, the node request in 1, the leaf pick in 2 and the leaf return in 3,
  // so that the warp's depth does not wait for the warp type. The flags
  // are read for the completion in cycle 2 and the leaf return in 3.
  logic [5:0] depth_row;
  logic [5:0] flag_row;
  logic [3:0] lookup_depth;
  logic [3:0] leaf_depth;
  logic       lookup_next_leaf;
  logic       lookup_hit;
  logic       lookup_overflow;
  logic [5:0] warp_row;
  logic [5:0] return2_row;

  always_comb begin
    case (phase)
      2'd0: depth_row = box_row;
      2'd1: depth_row = fetch_row;
      2'd2: depth_row = leaf_pick;
      default: depth_row = return2_row;
    endcase
    flag_row = phase2 ? done_row : return2_row;
  end

  assign lookup_depth = ray_depth[depth_row];
  assign lookup_next_leaf = ray_next_leaf[flag_row];
  assign lookup_hit = ray_hit[flag_row];
  assign lookup_overflow = ray_overflow[flag_row];

  // A ray in the leaf list keeps its depth until the warp takes it. The
  // ring offsets of its top and next entries are prepared in cycle 3.
  logic [8:0] leaf_top_offset;
  logic [8:0] leaf_next_offset;

  always_ff @(posedge clk) begin
    if (phase2) begin
      leaf_depth <= lookup_depth;
    end
    if (phase3) begin
      leaf_top_offset <= 9'd1 << wrap(5'(leaf_depth) + 5'd8);
      leaf_next_offset <= 9'd1 << wrap(5'(leaf_depth) + 5'd7);
    end
  end

  assign box_ready = box_found;
  assign leaf_ready = leaf_found;

  // node slots: a free map, and the row that each taken slot serves
  logic [SLOTS-1:0] slot_free;
  logic [5:0]       slot_row [SLOTS];
  logic             slot_found;
  logic [4:0]       slot_pick;
  logic [4:0]       slot_first;
  logic [4:0]       slot_of_box;
  logic [4:0]       box_slot;

  always_comb begin
    slot_first = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (slot_free[slot]) begin
        slot_first = 5'(slot);
      end
    end
  end

  // the box pick's slot, found by its row among the taken slots
  always_comb begin
    slot_of_box = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (!slot_free[slot] && slot_row[slot] == box_row) begin
        slot_of_box = slot_of_box | 5'(slot);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_found <= 1'b0;
      slot_pick <= '0;
    end else begin
      slot_found <= |slot_free;
      slot_pick <= slot_first;
    end
  end

  always_ff @(posedge clk) begin
    if (phase3) begin
      box_slot <= slot_of_box;
    end
  end

  // warp issue, cycle 0
  logic       box_issue;
  logic       leaf_issue;
  logic       warp_issue;

  assign box_issue = issue_box && box_found;
  assign leaf_issue = issue_leaf && leaf_found;
  assign warp_issue = box_issue || leaf_issue;
  assign warp_row = issue_box ? box_row : leaf_pick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      box_last <= '0;
      leaf_last <= '0;
    end else begin
      if (box_issue) begin
        box_last <= box_row;
      end
      if (leaf_issue) begin
        leaf_last <= leaf_pick;
      end
    end
  end

  // warp pipeline
  logic       visit1_valid;
  logic       leaf1_valid;
  logic [5:0] warp1_row;
  logic [3:0] warp1_depth;
  logic [4:0] visit1_slot;
  logic       visit2_valid;
  logic       leaf2_valid;
  logic       slab_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      visit1_valid <= 1'b0;
      leaf1_valid <= 1'b0;
      visit2_valid <= 1'b0;
      leaf2_valid <= 1'b0;
      slab_start <= 1'b0;
    end else begin
      visit1_valid <= box_issue;
      leaf1_valid <= leaf_issue;
      visit2_valid <= visit1_valid;
      leaf2_valid <= leaf1_valid;
      slab_start <= visit2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (warp_issue) begin
      warp1_row <= warp_row;
      warp1_depth <= issue_box ? lookup_depth : leaf_depth;
      visit1_slot <= box_slot;
    end
  end

  // memories
  logic         node_ce;
  logic         node_we;
  logic [5:0]   node_addr;
  logic [255:0] node_rdata;
  logic         ray_ce;
  logic         ray_we;
  logic [5:0]   ray_addr;
  logic [255:0] ray_wdata;
  logic [255:0] ray_rdata;
  logic         stack_ce;
  logic         stack_we;
  logic [5:0]   stack_addr;
  logic [255:0] stack_wdata;
  logic [255:0] stack_rdata;

  bank u_node_bank (
    .clk          (clk),
    .rst_n        (rst_n),
    .ce           (node_ce),
    .we           (node_we),
    .addr         (node_addr),
    .wdata        (fill_data),
    .rdata        (node_rdata),
    .bist_active  (bist_active),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_value   (bist_value),
    .bist_checker (bist_checker),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[0])
  );

  bank u_stack_bank (
    .clk          (clk),
    .rst_n        (rst_n),
    .ce           (stack_ce),
    .we           (stack_we),
    .addr         (stack_addr),
    .wdata        (stack_wdata),
    .rdata        (stack_rdata),
    .bist_active  (bist_active),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_value   (bist_value),
    .bist_checker (bist_checker),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[1])
  );

  bank u_ray_bank (
    .clk          (clk),
    .rst_n        (rst_n),
    .ce           (ray_ce),
    .we           (ray_we),
    .addr         (ray_addr),
    .wdata        (ray_wdata),
    .rdata        (ray_rdata),
    .bist_active  (bist_active),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_value   (bist_value),
    .bist_checker (bist_checker),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[2])
  );

  // leaf return: read in cycle 1, written in cycle 3
  logic        return1_valid;
  logic [5:0]  return1_row;
  logic        return1_hit;
  logic [31:0] return1_t;
  logic        return2_valid;
  logic        return2_hit;
  logic        return3_valid;

  assign return_take = phase1 && return_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return1_valid <= 1'b0;
      return2_valid <= 1'b0;
      return3_valid <= 1'b0;
    end else begin
      return1_valid <= return_take;
      return2_valid <= return1_valid;
      return3_valid <= return2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (return_take) begin
      return1_row <= return_row;
      return1_hit <= return_hit;
      return1_t <= return_t;
    end
    if (return1_valid) begin
      return2_row <= return1_row;
      return2_hit <= return1_hit;
    end
  end

  // The stage row holds the warp's ray from cycle 1 to cycle 2, and then a
  // ray row with its new t_max from cycle 2 to its write in cycle 3.
  logic         stage_clk;
  logic         stage_return;
  logic [255:0] stage_ray;
  logic [119:0] stage_scale;
  logic [95:0]  stage_bounds;

  assign stage_return = return1_valid && return1_hit;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (visit1_valid || leaf1_valid || stage_return),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_ray[223:0] <= ray_rdata[223:0];
    stage_ray[255:224] <= stage_return ? return1_t : ray_rdata[255:224];
    stage_scale <= node_rdata[119:0];
    stage_bounds <= node_rdata[223:128];
  end

  // Working rows, held from the start of slab_test until the next start;
  // the ray row also serves the leaf requests of a leaf warp. The rows
  // loaded from the stage registers hold the complement, because the
  // flip-flops drive only an inverted output and a true copy would cost an
  // inverter on each bit at both ends.
  logic         work_node_clk;
  logic         work_ray_clk;
  logic [119:0] work_scale_inverted;
  logic [95:0]  work_near_inverted;
  logic [95:0]  work_far_bounds;
  logic [3:0]   work_child_valid;
  logic [511:0] work_node;
  logic [255:0] work_ray_inverted;
  logic [255:0] work_ray;

  clock_gate u_work_node_gate (
    .clk         (clk),
    .enable      (visit2_valid),
    .test_enable (scan_en),
    .gated_clk   (work_node_clk)
  );

  clock_gate u_work_ray_gate (
    .clk         (clk),
    .enable      (visit2_valid || leaf2_valid),
    .test_enable (scan_en),
    .gated_clk   (work_ray_clk)
  );

  always_ff @(posedge work_node_clk) begin
    work_scale_inverted <= ~stage_scale;
    work_near_inverted <= ~stage_bounds;
    work_far_bounds <= node_rdata[95:0];
    for (int child = 0; child < 4; child++) begin
      work_child_valid[child] <= node_rdata[96 + 32 * child + 31];
    end
  end

  always_ff @(posedge work_ray_clk) begin
    work_ray_inverted <= ~stage_ray;
  end

  assign work_ray = ~work_ray_inverted;

  // slab_test reads the scales, the bounds and the valid bits of the pointers
  always_comb begin
    work_node = '0;
    work_node[119:0] = ~work_scale_inverted;
    work_node[223:128] = ~work_near_inverted;
    work_node[351:256] = work_far_bounds;
    for (int child = 0; child < 4; child++) begin
      work_node[352 + 32 * child + 31] = work_child_valid[child];
    end
  end

  // visits in flight, one context a frame
  logic [3:0]  context_valid;
  logic [5:0]  context_row [4];
  logic [3:0]  context_depth [4];
  logic [27:0] context_child [4][4];

  always_ff @(posedge clk) begin
    if (visit1_valid) begin
      context_row[frame_index] <= warp1_row;
      context_depth[frame_index] <= warp1_depth;
    end
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_context
    logic        child_clk;
    logic [27:0] child_entry [4];

    clock_gate u_child_gate (
      .clk         (clk),
      .enable      (visit2_valid && frame_index == 2'(slot)),
      .test_enable (scan_en),
      .gated_clk   (child_clk)
    );

    // child pointers sit in bits 127:96 upward of the second half
    always_ff @(posedge child_clk) begin
      for (int child = 0; child < 4; child++) begin
        child_entry[child] <= node_rdata[96 + 32 * child +: 28];
      end
    end

    assign context_child[slot] = child_entry;
  end

  // slab test
  logic        slab_valid;
  logic [1:0]  slab_child;
  logic        slab_hit;
  logic [31:0] slab_t_entry;

  slab_test u_slab_test (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (slab_start),
    .node           (work_node),
    .ray            (work_ray),
    .result_valid   (slab_valid),
    .result_child   (slab_child),
    .result_hit     (slab_hit),
    .result_t_entry (slab_t_entry)
  );

  // results of the four children: each arriving child is compared with the
  // ones before it, so three comparators serve the six pairs
  logic [3:0]  child_hit;
  logic [31:0] child_key [3];
  logic [30:0] arriving_magnitude;
  logic        arriving_negative;
  logic        arriving_negative_zero;
  logic [2:0]  arriving_below;
  logic [2:0]  arriving_nearer;
  logic        farther [4][4];
  logic        rank_go;

  // The stored children keep their order keys. The arriving value is not
  // turned into a key first, so the comparators start at the slab tester's
  // register: a negative value compares its inverted magnitude, and -0
  // stands apart because its key equals that of +0.
  assign arriving_negative = slab_t_entry[31];
  assign arriving_magnitude = slab_t_entry[30:0] ^ {31{arriving_negative}};
  assign arriving_negative_zero = arriving_negative && slab_t_entry[30:0] == 31'd0;

  // an earlier child with an equal key counts as nearer
  always_comb begin
    for (int child = 0; child < 3; child++) begin
      arriving_below[child] = below_31(arriving_magnitude, child_key[child][30:0]);
      if (arriving_negative_zero) begin
        arriving_nearer[child] = child_key[child][31] && child_key[child][30:0] != 31'd0;
      end else if (arriving_negative) begin
        arriving_nearer[child] = child_key[child][31] || arriving_below[child];
      end else begin
        arriving_nearer[child] = child_key[child][31] && arriving_below[child];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slab_valid) begin
      child_hit[slab_child] <= slab_hit;
      if (slab_child != 2'd3) begin
        child_key[slab_child] <= order_key(slab_t_entry);
      end
      for (int child = 0; child < 3; child++) begin
        if (child < int'(slab_child)) begin
          farther[child][slab_child] <= arriving_nearer[child];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rank_go <= 1'b0;
    end else begin
      rank_go <= slab_valid && slab_child == 2'd3;
    end
  end

  // ranks: a child goes as many entries above the depth as there are
  // hit children farther than it, and the nearest hit child goes on top
  logic [1:0]  child_position [4];
  logic [2:0]  rank_count;
  logic [3:0]  push_rank [4];
  logic [2:0]  push_count;
  logic [3:0]  push_top;

  always_comb begin
    rank_count = '0;
    for (int child = 0; child < 4; child++) begin
      child_position[child] = '0;
      for (int other = 0; other < 4; other++) begin
        if (other < child) begin
          child_position[child] = child_position[child] + 2'(child_hit[other] && farther[other][child]);
        end else if (other > child) begin
          child_position[child] = child_position[child] + 2'(child_hit[other] && !farther[child][other]);
        end
      end
      rank_count = rank_count + 3'(child_hit[child]);
    end
  end

  always_ff @(posedge clk) begin
    if (rank_go) begin
      push_count <= rank_count;
      for (int child = 0; child < 4; child++) begin
        push_rank[child] <= child_hit[child] ? 4'd1 << child_position[child] : 4'd0;
        push_top[child] <= child_hit[child] && 3'(child_position[child]) + 3'd1 == rank_count;
      end
    end
  end

  // The visit's stack row is read again in cycle 2 of its third frame, a
  // slot that no other access needs, so only one copy of a stack row is
  // held between its read and the write of the pushes.
  logic [3:0]   reread_hot;
  logic         reread_pending;
  logic [5:0]   reread_row;
  logic         reread;
  logic         reread_loaded;
  logic         push_stack_clk;
  logic [255:0] push_stack;

  for (genvar slot = 0; slot < 4; slot++) begin : g_reread_hot
    assign reread_hot[slot] = frame_hot[(slot + PUSH_FRAMES - 1) % 4];
  end

  // the reread's row is taken from its context in cycle 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reread_pending <= 1'b0;
    end else if (phase1) begin
      reread_pending <= (context_valid & reread_hot) != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (phase1) begin
      reread_row <= '0;
      for (int slot = 0; slot < 4; slot++) begin
        if (reread_hot[slot]) begin
          reread_row <= context_row[slot];
        end
      end
    end
  end

  assign reread = phase2 && reread_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reread_loaded <= 1'b0;
    end else begin
      reread_loaded <= reread;
    end
  end

  clock_gate u_push_stack_gate (
    .clk         (clk),
    .enable      (reread_loaded),
    .test_enable (scan_en),
    .gated_clk   (push_stack_clk)
  );

  always_ff @(posedge push_stack_clk) begin
    push_stack <= stack_rdata;
  end

  // The stack row is a ring of nine entries whose bottom entry sits at the
  // position held in bits 255:252, so the pushes only fill positions and a
  // full stack loses its bottom entries by moving that position. The
  // pushes are written in cycle 3 of the push frame.
  logic [1:0]   push_index;
  logic [3:0]   push_hot;
  logic [3:0]   depth_now;
  logic [3:0]   bottom_now;
  logic [3:0]   top_count;
  logic         push_ready;
  logic [5:0]   push_row;
  logic [3:0]   push_slot;
  logic [3:0]   old_depth;
  logic [3:0]   old_bottom;
  logic [3:0]   old_base;
  logic [8:0]   old_base_hot;
  logic         old_top_leaf;
  logic [3:0]   push_child_leaf;
  logic [4:0]   overflow_for;
  logic [3:0]   depth_for [5];
  logic [3:0]   bottom_for [5];
  logic         push_valid;
  logic [27:0]  push_child [4];
  logic [3:0]   place_child [STACK_ENTRIES];
  logic         push_overflow;
  logic [3:0]   push_depth;
  logic [3:0]   push_bottom;
  logic         push_empty;
  logic         push_top_leaf;
  logic [255:0] push_word;

  assign push_index = frame_index - 2'(PUSH_FRAMES);

  for (genvar slot = 0; slot < 4; slot++) begin : g_push_hot
    assign push_hot[slot] = frame_hot[(slot + PUSH_FRAMES) % 4];
  end

  always_comb begin
    depth_now = '0;
    for (int slot = 0; slot < 4; slot++) begin
      if (push_hot[slot]) begin
        depth_now = depth_now | context_depth[slot];
      end
    end
  end

  // an empty stack's row may hold anything
  assign bottom_now = depth_now == 4'd0 ? 4'd0 : push_stack[255:252];

  always_comb begin
    top_count = '0;
    for (int place = 0; place < STACK_ENTRIES; place++) begin
      if (wrap(5'(old_base) + 5'd8) == 4'(place)) begin
        top_count = push_stack[28 * place + 24 +: 4];
      end
    end
  end

  // Everything that does not wait for the ranks is registered ahead of the
  // pushes, one step a cycle from cycle 0 of the push frame, so that the
  // pushes in cycle 3 start from flip-flops. Depth, overflow and bottom
  // are prepared for each count of pushes. The context and the reread
  // row hold still over the frame.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_ready <= 1'b0;
    end else if (phase0) begin
      push_ready <= (context_valid & push_hot) != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (phase0) begin
      push_row <= '0;
      push_child_leaf <= '0;
      for (int slot = 0; slot < 4; slot++) begin
        if (push_hot[slot]) begin
          push_row <= context_row[slot];
          for (int child = 0; child < 4; child++) begin
            push_child_leaf[child] <= context_child[slot][child][27:24] != 4'd0;
          end
        end
      end
      push_slot <= push_hot;
      old_depth <= depth_now;
      old_bottom <= bottom_now;
    end
    if (phase1) begin
      old_base <= wrap(5'(old_bottom) + 5'(old_depth));
      old_base_hot <= 9'd1 << wrap(5'(old_bottom) + 5'(old_depth));
    end
    if (phase2) begin
      old_top_leaf <= top_count != 4'd0;
      for (int count = 0; count <= 4; count++) begin
        overflow_for[count] <= 5'(old_depth) + 5'(count) > 5'(STACK_ENTRIES);
        depth_for[count] <= 5'(old_depth) + 5'(count) > 5'(STACK_ENTRIES) ? 4'(STACK_ENTRIES) : old_depth + 4'(count);
        bottom_for[count] <= 5'(old_depth) + 5'(count) > 5'(STACK_ENTRIES) ? wrap(5'(old_base) + 5'(count)) : old_bottom;
      end
    end
  end

  assign push_valid = phase3 && push_ready;

  // the child that each ring position takes, from the base and the ranks
  always_comb begin
    for (int child = 0; child < 4; child++) begin
      push_child[child] = '0;
      for (int slot = 0; slot < 4; slot++) begin
        if (push_slot[slot]) begin
          push_child[child] = push_child[child] | context_child[slot][child];
        end
      end
    end
    for (int place = 0; place < STACK_ENTRIES; place++) begin
      for (int child = 0; child < 4; child++) begin
        place_child[place][child] = 1'b0;
        for (int rank = 0; rank < 4; rank++) begin
          if (push_rank[child][rank] && old_base_hot[(place + STACK_ENTRIES - rank) % STACK_ENTRIES]) begin
            place_child[place][child] = 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    push_overflow = overflow_for[push_count];
    push_depth = depth_for[push_count];
    push_bottom = bottom_for[push_count];
    push_word = {push_bottom, 252'd0};
    for (int place = 0; place < STACK_ENTRIES; place++) begin
      if (place_child[place] == 4'd0) begin
        push_word[28 * place +: 28] = push_stack[28 * place +: 28];
      end
      for (int child = 0; child < 4; child++) begin
        if (place_child[place][child]) begin
          push_word[28 * place +: 28] = push_word[28 * place +: 28] | push_child[child];
        end
      end
    end
    push_empty = old_depth == 4'd0 && push_count == 3'd0;
    push_top_leaf = push_top == 4'd0 ? old_top_leaf : (push_top & push_child_leaf) != 4'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_valid <= '0;
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        if (visit1_valid && frame_index == 2'(slot)) begin
          context_valid[slot] <= 1'b1;
        end else if (push_valid && push_slot[slot]) begin
          context_valid[slot] <= 1'b0;
        end
      end
    end
  end

  // leaf warp: the top entry is popped into a leaf request, which the leaf
  // port takes in cycle (LANE + 3) mod 4 from the end of the warp's frame
  logic [23:0] leaf1_index;
  logic [3:0]  leaf1_count;
  logic        leaf1_next_leaf;
  logic        leaf_next_leaf;
  logic [3:0]  leaf_next_depth;
  logic        leaf_pop_pending;
  logic [3:0]  leaf_top_place;
  logic [8:0]  leaf_top_hot;
  logic [8:0]  leaf_next_hot;

  assign leaf_top_place = wrap(5'(stack_rdata[255:252]) + 5'(warp1_depth) + 5'd8);
  assign leaf_top_hot = ring_place(stack_rdata[255:252], leaf_top_offset);
  assign leaf_next_hot = ring_place(stack_rdata[255:252], leaf_next_offset);

  always_ff @(posedge clk) begin
    if (leaf1_valid) begin
      leaf1_index <= '0;
      leaf1_count <= '0;
      leaf1_next_leaf <= 1'b0;
      for (int place = 0; place < STACK_ENTRIES; place++) begin
        if (leaf_top_hot[place]) begin
          leaf1_index <= stack_rdata[28 * place +: 24];
          leaf1_count <= stack_rdata[28 * place + 24 +: 4];
        end
        if (leaf_next_hot[place]) begin
          leaf1_next_leaf <= stack_rdata[28 * place + 24 +: 4] != 4'd0;
        end
      end
    end
  end

  // the request leaves with its full address, so the leaf port only
  // selects; a copy of the leaf base keeps its long wire off the adder
  logic [31:6] leaf_base;

  always_ff @(posedge clk) begin
    leaf_base <= cfg_leaf_base;
  end

  always_ff @(posedge clk) begin
    if (leaf2_valid) begin
      leaf_addr <= leaf_base + 26'(leaf1_index);
      leaf_count <= leaf1_count;
      leaf_next_leaf <= leaf1_next_leaf;
      leaf_next_depth <= warp1_depth - 4'd1;
      leaf_row <= warp1_row;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leaf_valid <= 1'b0;
      leaf_pop_pending <= 1'b0;
    end else begin
      if (leaf2_valid) begin
        leaf_valid <= 1'b1;
      end else if (leaf_take) begin
        leaf_valid <= 1'b0;
      end
      if (leaf2_valid) begin
        leaf_pop_pending <= 1'b1;
      end else if (phase1) begin
        leaf_pop_pending <= 1'b0;
      end
    end
  end

  assign leaf_ray = work_ray;

  // node request: the top entry is popped in cycle 1, or the root entry is
  // taken from the configuration
  logic        fetch_pop;
  logic        fetch1_valid;
  logic        fetch1_root;
  logic [5:0]  fetch1_row;
  logic [4:0]  fetch1_slot;
  logic [3:0]  fetch1_depth;
  logic        fetch_stage_valid;
  logic [23:0] fetch_stage_index;
  logic [4:0]  fetch_stage_slot;
  logic [3:0]  fetch2_depth;
  logic        request_move;

  assign fetch_pop = phase1 && fetch_found && slot_found && !fetch_stage_valid;
  assign fetch1_root = fetch1_depth == 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_last <= '0;
      fetch1_valid <= 1'b0;
      fetch2_valid <= 1'b0;
      slot_free <= '1;
    end else begin
      fetch1_valid <= fetch_pop;
      fetch2_valid <= fetch1_valid;
      if (fetch_pop) begin
        fetch_last <= fetch_row;
        slot_free[slot_pick] <= 1'b0;
      end
      // a slot is free again once the second half of its node has been read
      if (phase1 && visit1_valid) begin
        slot_free[visit1_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_pop) begin
      fetch1_row <= fetch_row;
      fetch1_slot <= slot_pick;
      fetch1_depth <= lookup_depth;
      slot_row[slot_pick] <= fetch_row;
    end
  end

  // The popped entry always passes the stage register beside the stack
  // memory, so that the request register can stand near the node port.
  logic [23:0] root_index;
  logic [23:0] fetch_entry_index;
  logic [3:0]  fetch_top_place;
  logic [8:0]  fetch_top_offset;
  logic [8:0]  fetch_top_hot;

  // a copy of the root index, so that its long wire ends in a register
  always_ff @(posedge clk) begin
    root_index <= cfg_root_index;
  end

  assign fetch_top_place = wrap(5'(stack_rdata[255:252]) + 5'(fetch1_depth) + 5'd8);
  assign fetch_top_offset = 9'd1 << wrap(5'(fetch1_depth) + 5'd8);
  assign fetch_top_hot = ring_place(stack_rdata[255:252], fetch_top_offset);

  always_comb begin
    fetch_entry_index = fetch1_root ? root_index : '0;
    for (int place = 0; place < STACK_ENTRIES; place++) begin
      if (!fetch1_root && fetch_top_hot[place]) begin
        fetch_entry_index = fetch_entry_index | stack_rdata[28 * place +: 24];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch1_valid) begin
      fetch_stage_index <= fetch_entry_index;
      fetch_stage_slot <= fetch1_slot;
      fetch2_row <= fetch1_row;
      fetch2_depth <= fetch1_root ? 4'd0 : fetch1_depth - 4'd1;
    end
  end

  assign request_move = fetch_stage_valid && (!request_valid || request_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_stage_valid <= 1'b0;
      request_valid <= 1'b0;
    end else begin
      if (fetch1_valid) begin
        fetch_stage_valid <= 1'b1;
      end else if (request_move) begin
        fetch_stage_valid <= 1'b0;
      end
      if (request_move) begin
        request_valid <= 1'b1;
      end else if (request_take) begin
        request_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_move) begin
      request_index <= fetch_stage_index;
      request_slot <= fetch_stage_slot;
    end
  end

  // node fill, cycles 2 and 3
  logic       filled_valid;
  logic [4:0] filled_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled_valid <= 1'b0;
    end else if (phase3) begin
      filled_valid <= fill_valid;
    end else if (phase1) begin
      filled_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (phase3 && fill_valid) begin
      filled_slot <= fill_slot;
    end
  end

  // completion: read in cycle 2 of odd frames
  logic       complete_pop;
  logic       complete1_valid;
  logic [5:0] complete1_row;
  logic       complete1_hit;
  logic       complete1_overflow;

  assign complete_pop = phase2 && !even_frame && done_found && result_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_last <= '0;
      complete1_valid <= 1'b0;
    end else begin
      complete1_valid <= complete_pop;
      if (complete_pop) begin
        done_last <= done_row;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (complete_pop) begin
      complete1_row <= done_row;
      complete1_hit <= lookup_hit;
      complete1_overflow <= lookup_overflow;
    end
  end

  assign result_valid = complete1_valid;
  assign result_row = complete1_row;
  assign result_t = ray_rdata[255:224];
  assign result_hit = complete1_hit;
  assign result_overflow = complete1_overflow;

  // new ray: written in cycle 2 of even frames, once its row is free
  logic row_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_free <= 1'b0;
    end else begin
      row_free <= free_map[new_id[5:0]];
    end
  end

  assign new_write = phase2 && even_frame && new_valid && new_id[7:6] == 2'(LANE) && row_free;

  // memory ports by cycle of the frame
  assign stack_wdata = push_word;

  always_comb begin
    node_ce = 1'b0;
    node_we = 1'b0;
    node_addr = '0;
    ray_ce = 1'b0;
    ray_we = 1'b0;
    ray_addr = '0;
    ray_wdata = stage_ray;
    stack_ce = 1'b0;
    stack_we = 1'b0;
    stack_addr = '0;
    case (phase)
      2'd0: begin
        node_ce = box_issue;
        node_addr = {box_slot, 1'b0};
        ray_ce = warp_issue;
        ray_addr = warp_row;
        stack_ce = leaf_issue;
        stack_addr = leaf_pick;
      end
      2'd1: begin
        node_ce = visit1_valid;
        node_addr = {visit1_slot, 1'b1};
        ray_ce = return_valid;
        ray_addr = return_row;
        stack_ce = fetch_pop;
        stack_addr = fetch_row;
      end
      2'd2: begin
        node_ce = fill_valid;
        node_we = 1'b1;
        node_addr = {fill_slot, 1'b0};
        ray_ce = new_write || complete_pop;
        ray_we = even_frame;
        ray_addr = even_frame ? new_id[5:0] : done_row;
        ray_wdata = new_ray;
        stack_ce = reread;
        stack_addr = reread_row;
      end
      default: begin
        node_ce = fill_valid;
        node_we = 1'b1;
        node_addr = {fill_slot, 1'b1};
        ray_ce = return2_valid && return2_hit;
        ray_we = 1'b1;
        ray_addr = return2_row;
        stack_ce = push_valid && push_count != 3'd0;
        stack_we = 1'b1;
        stack_addr = push_row;
      end
    endcase
  end

  // Per-ray state updates through two ports, each with one event a cycle:
  //   cycle  port a                    port b
  //   0      warp pop                  leaf return (after its write)
  //   1      node filled               leaf pop (depth and next top)
  //   2      new ray                   completion read
  //   3      node request (the pop)    box visit (the pushes)
  // and the release of a ray whose result was taken, in any cycle.
  logic       a_valid;
  logic [5:0] a_row;
  logic [2:0] a_state;
  logic       a_depth_write;
  logic [3:0] a_depth;
  logic       b_valid;
  logic [5:0] b_row;
  logic       b_state_write;
  logic [2:0] b_state;
  logic       b_depth_write;
  logic [3:0] b_depth;
  logic       b_hit;
  logic       b_overflow;
  logic       filled_pending;
  logic [5:0] filled_row;
  logic [2:0] return_next;

  assign filled_pending = filled_valid && phase1;
  assign filled_row = slot_row[filled_slot];

  // the list that a returning ray joins
  always_ff @(posedge clk) begin
    if (phase3) begin
      return_next <= list_of(lookup_depth, lookup_next_leaf);
    end
  end

  always_comb begin
    a_depth_write = 1'b0;
    a_depth = fetch2_depth;
    case (phase)
      2'd0: begin
        a_valid = warp_issue;
        a_row = warp_row;
        a_state = RAY_ACTIVE;
      end
      2'd1: begin
        a_valid = filled_pending;
        a_row = filled_row;
        a_state = RAY_BOX;
      end
      2'd2: begin
        a_valid = new_write;
        a_row = new_id[5:0];
        a_state = RAY_FETCH;
        a_depth_write = 1'b1;
        a_depth = 4'd0;
      end
      default: begin
        a_valid = fetch2_valid;
        a_row = fetch2_row;
        a_state = RAY_NODE_WAIT;
        a_depth_write = 1'b1;
      end
    endcase
  end

  always_comb begin
    b_state_write = 1'b1;
    b_depth_write = 1'b0;
    b_depth = push_depth;
    b_state = push_empty ? RAY_DONE : (push_top_leaf ? RAY_LEAF : RAY_FETCH);
    b_hit = 1'b0;
    b_overflow = 1'b0;
    case (phase)
      2'd0: begin
        b_valid = return3_valid;
        b_row = return2_row;
        b_state = return_next;
        b_hit = return2_hit;
      end
      2'd1: begin
        b_valid = leaf_pop_pending;
        b_row = leaf_row;
        b_state_write = 1'b0;
        b_depth_write = 1'b1;
        b_depth = leaf_next_depth;
      end
      2'd2: begin
        b_valid = complete_pop;
        b_row = done_row;
        b_state = RAY_RESULT;
      end
      default: begin
        b_valid = push_valid;
        b_row = push_row;
        b_depth_write = 1'b1;
        b_overflow = push_overflow;
      end
    endcase
  end

  // row enables from the row numbers split in two halves of three bits
  logic [7:0]      a_high;
  logic [7:0]      a_depth_high;
  logic [7:0]      a_low;
  logic [7:0]      b_state_high;
  logic [7:0]      b_depth_high;
  logic [7:0]      b_flag_high;
  logic [7:0]      b_low;
  logic [7:0]      taken_high;
  logic [7:0]      taken_low;
  logic [ROWS-1:0] a_enable;
  logic [ROWS-1:0] a_depth_enable;
  logic [ROWS-1:0] b_state_enable;
  logic [ROWS-1:0] b_depth_enable;
  logic [ROWS-1:0] b_flag_enable;
  logic [ROWS-1:0] taken_enable;
  logic            new_clear;
  logic            next_leaf_write;

  assign new_clear = a_valid && phase2;
  assign next_leaf_write = b_valid && phase1;

  always_comb begin
    for (int part = 0; part < 8; part++) begin
      a_high[part] = a_valid && a_row[5:3] == 3'(part);
      a_depth_high[part] = a_high[part] && a_depth_write;
      a_low[part] = a_row[2:0] == 3'(part);
      b_state_high[part] = b_valid && b_state_write && b_row[5:3] == 3'(part);
      b_depth_high[part] = b_valid && b_depth_write && b_row[5:3] == 3'(part);
      b_flag_high[part] = b_valid && b_row[5:3] == 3'(part);
      b_low[part] = b_row[2:0] == 3'(part);
      taken_high[part] = taken_valid && taken_row[5:3] == 3'(part);
      taken_low[part] = taken_row[2:0] == 3'(part);
    end
    for (int row = 0; row < ROWS; row++) begin
      a_enable[row] = a_high[row / 8] && a_low[row % 8];
      a_depth_enable[row] = a_depth_high[row / 8] && a_low[row % 8];
      b_state_enable[row] = b_state_high[row / 8] && b_low[row % 8];
      b_depth_enable[row] = b_depth_high[row / 8] && b_low[row % 8];
      b_flag_enable[row] = b_flag_high[row / 8] && b_low[row % 8];
      taken_enable[row] = taken_high[row / 8] && taken_low[row % 8];
    end
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < ROWS; row++) begin
      if (!rst_n || taken_enable[row]) begin
        ray_state[row] <= RAY_FREE;
      end else if (a_enable[row]) begin
        ray_state[row] <= a_state;
      end else if (b_state_enable[row]) begin
        ray_state[row] <= b_state;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < ROWS; row++) begin
      if (a_depth_enable[row]) begin
        ray_depth[row] <= a_depth;
      end else if (b_depth_enable[row]) begin
        ray_depth[row] <= b_depth;
      end
      if (next_leaf_write && b_flag_enable[row]) begin
        ray_next_leaf[row] <= leaf_next_leaf;
      end
      if (b_flag_enable[row] && b_hit) begin
        ray_hit[row] <= 1'b1;
      end else if (new_clear && a_enable[row]) begin
        ray_hit[row] <= 1'b0;
      end
      if (b_flag_enable[row] && b_overflow) begin
        ray_overflow[row] <= 1'b1;
      end else if (new_clear && a_enable[row]) begin
        ray_overflow[row] <= 1'b0;
      end
    end
  end

  // every ray free
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= &free_map;
    end
  end

  // invariants
  logic visit_of_row_b;

  always_comb begin
    visit_of_row_b = 1'b0;
    for (int slot = 0; slot < 4; slot++) begin
      if (context_valid[slot] && context_row[slot] == b_row) begin
        visit_of_row_b = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      // one operation a ray: each event finds the ray where it left it
      if (a_valid) begin
        case (phase)
          2'd0: assert (ray_state[a_row] == (issue_box ? RAY_BOX : RAY_LEAF));
          2'd1: assert (ray_state[a_row] == RAY_NODE_WAIT);
          2'd2: assert (ray_state[a_row] == RAY_FREE);
          default: assert (ray_state[a_row] == RAY_FETCH);
        endcase
      end
      if (b_valid) begin
        case (phase)
          2'd0: assert (ray_state[b_row] == RAY_ACTIVE && !visit_of_row_b);
          2'd1: assert (ray_state[b_row] == RAY_ACTIVE && !visit_of_row_b && ray_depth[b_row] != 4'd0);
          2'd2: assert (ray_state[b_row] == RAY_DONE);
          default: assert (ray_state[b_row] == RAY_ACTIVE);
        endcase
      end
      if (taken_valid) begin
        assert (ray_state[taken_row] == RAY_RESULT);
      end
      if (a_valid && b_valid) begin
        assert (a_row != b_row);
      end
      if (taken_valid && (a_valid || b_valid)) begin
        assert ((!a_valid || a_row != taken_row) && (!b_valid || b_row != taken_row));
      end
      // a node slot is never taken twice, and a fill lands only in a taken slot
      if (fetch_pop) begin
        assert (slot_free[slot_pick]);
      end
      if (phase2 && fill_valid) begin
        assert (!slot_free[fill_slot] && ray_state[slot_row[fill_slot]] == RAY_NODE_WAIT);
      end
      // each visit's slot is the one its request took
      if (box_issue) begin
        assert (!slot_free[box_slot] && slot_row[box_slot] == box_row);
      end
      // the popped entries have the type that the ray's state says
      if (fetch1_valid && !fetch1_root) begin
        assert (fetch_top_place < 4'(STACK_ENTRIES) && stack_rdata[28 * int'(fetch_top_place) + 24 +: 4] == 4'd0);
      end
      if (leaf1_valid) begin
        assert (warp1_depth != 4'd0 && leaf_top_place < 4'(STACK_ENTRIES));
        assert (stack_rdata[28 * int'(leaf_top_place) + 24 +: 4] != 4'd0);
      end
      // a leaf request is taken before the next leaf warp's pop
      if (leaf2_valid) begin
        assert (!leaf_valid || leaf_take);
      end
      // every visit writes its pushes before its context comes round again
      if (visit1_valid) begin
        assert (!context_valid[frame_index]);
      end
      if (push_valid) begin
        assert (push_count <= 3'd4);
      end
    end
  end

  // visit length: the pushes land no later than 16 cycles after the decision
  logic [4:0] context_age [4];

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (!rst_n || !context_valid[slot]) begin
        context_age[slot] <= 5'd2;
      end else begin
        context_age[slot] <= context_age[slot] + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (context_valid[slot]) begin
          assert (context_age[slot] <= 5'd15);
        end
      end
      if (push_valid) begin
        assert (context_age[push_index] == 5'(PUSH_CYCLE));
      end
    end
  end

  // slab_test gives children 0 to 3 on consecutive cycles, one group for
  // each start, and the ranks are ready 1 to 4 cycles before the pushes
  logic [1:0] next_child;
  logic [3:0] starts_open;
  logic [2:0] since_rank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_child <= '0;
      starts_open <= '0;
      since_rank <= '1;
    end else begin
      if (slab_valid) begin
        next_child <= slab_child + 2'd1;
      end
      starts_open <= starts_open + 4'(slab_start) - 4'(slab_valid && slab_child == 2'd3);
      if (rank_go) begin
        since_rank <= 3'd1;
      end else if (since_rank != '1) begin
        since_rank <= since_rank + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (slab_valid) begin
        assert (slab_child == next_child);
        assert (starts_open != 4'd0);
      end
      if (next_child != 2'd0) begin
        assert (slab_valid);
      end
      assert (starts_open <= 4'((SLAB_LATENCY_MAX + 3) / 4 + 1));
      if (push_valid) begin
        assert (since_rank >= 3'd1 && since_rank <= 3'(PUSH_CYCLE - 3 - SLAB_LATENCY_MIN - 3 - 1));
      end
    end
  end

endmodule
