`timescale 1ns / 1ps

`ifndef RTU_LANES
`define RTU_LANES 3
`endif

module rtu_tb;

  // lanes and node response pool, as the design takes them from RTU_LANES
  localparam int LANES = `RTU_LANES;
  localparam int POOL = (LANES > 3) ? 10 : 8;

  localparam int RAY_TABLE = 1024;
  localparam int LEAF_TABLE = 1024;
  localparam int IDS = 256;
  localparam int ERROR_LIMIT = 20;
  localparam logic [31:0] BLOCK_ID = 32'h5254_5502;

  // version 2 at both levels; the four-lane level has the next part number
  localparam logic [31:0] IDCODE = (LANES > 3) ? 32'h20A7_6001 : 32'h20A7_5001;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_NODE_BASE = 12'h004;
  localparam logic [11:0] REG_LEAF_BASE = 12'h008;
  localparam logic [11:0] REG_ROOT_INDEX = 12'h00C;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_CONFIG = 12'h014;

  localparam logic [3:0] IR_EXTEST = 4'b0000;
  localparam logic [3:0] IR_SAMPLE = 4'b0001;
  localparam logic [3:0] IR_IDCODE = 4'b0010;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  localparam int RAY_NEW = 0;
  localparam int RAY_FLYING = 1;
  localparam int RAY_DONE = 2;
  localparam int RAY_DROPPED = 3;

  // clocks and resets

  real  core_period = 1.111;
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic tck = 1'b0;
  logic tck_run = 1'b1;
  logic core_rst_n = 1'b1;
  logic cluster_rst_n;
  logic fabric_rst_n = 1'b1;
  logic trst_n = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.111;
    end
    #0.137;
    forever begin
      #(core_period / 2.0) core_clk = ~core_clk;
    end
  end

  initial begin
    #0.613;
    forever begin
      #1.0 fabric_clk = ~fabric_clk;
    end
  end

  initial begin
    #3.71;
    forever begin
      #10.0;
      if (tck_run) begin
        tck = ~tck;
      end
    end
  end

  // the cluster's L1, triangle unit and result sink leave reset a cycle after the unit
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cluster_rst_n <= 1'b0;
    end else begin
      cluster_rst_n <= 1'b1;
    end
  end

  // design ports

  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         ray_valid;
  logic         ray_ready;
  logic [7:0]   ray_id;
  logic [255:0] ray_data;
  logic         result_valid;
  logic         result_ready;
  logic [7:0]   result_id;
  logic [31:0]  result_t;
  logic         result_hit;
  logic         result_overflow;
  logic         node_req_valid;
  logic         node_req_ready;
  logic [31:0]  node_req_addr;
  logic [6:0]   node_req_tag;
  logic         node_rsp_valid;
  logic [6:0]   node_rsp_tag;
  logic [511:0] node_rsp_data;
  logic         node_rsp_credit;
  logic         leaf_req_valid;
  logic         leaf_req_ready;
  logic [7:0]   leaf_req_id;
  logic [31:0]  leaf_req_addr;
  logic [3:0]   leaf_req_count;
  logic [255:0] leaf_req_ray;
  logic         leaf_rsp_valid;
  logic         leaf_rsp_ready;
  logic [7:0]   leaf_rsp_id;
  logic         leaf_rsp_hit;
  logic [31:0]  leaf_rsp_t;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [2:0]   hburst;
  logic [3:0]   hprot;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic [23:0]  scan_in = '0;
  logic [23:0]  scan_out;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;

  // one slave on the bus
  assign hready = hreadyout;

  rtu dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .fabric_clk      (fabric_clk),
    .fabric_rst_n    (fabric_rst_n),
    .tck             (tck),
    .trst_n          (trst_n),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo),
    .ray_valid       (ray_valid),
    .ray_ready       (ray_ready),
    .ray_id          (ray_id),
    .ray_data        (ray_data),
    .result_valid    (result_valid),
    .result_ready    (result_ready),
    .result_id       (result_id),
    .result_t        (result_t),
    .result_hit      (result_hit),
    .result_overflow (result_overflow),
    .node_req_valid  (node_req_valid),
    .node_req_ready  (node_req_ready),
    .node_req_addr   (node_req_addr),
    .node_req_tag    (node_req_tag),
    .node_rsp_valid  (node_rsp_valid),
    .node_rsp_tag    (node_rsp_tag),
    .node_rsp_data   (node_rsp_data),
    .node_rsp_credit (node_rsp_credit),
    .leaf_req_valid  (leaf_req_valid),
    .leaf_req_ready  (leaf_req_ready),
    .leaf_req_id     (leaf_req_id),
    .leaf_req_addr   (leaf_req_addr),
    .leaf_req_count  (leaf_req_count),
    .leaf_req_ray    (leaf_req_ray),
    .leaf_rsp_valid  (leaf_rsp_valid),
    .leaf_rsp_ready  (leaf_rsp_ready),
    .leaf_rsp_id     (leaf_rsp_id),
    .leaf_rsp_hit    (leaf_rsp_hit),
    .leaf_rsp_t      (leaf_rsp_t),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hburst          (hburst),
    .hprot           (hprot),
    .hwdata          (hwdata),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hrdata          (hrdata),
    .hresp           (hresp),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .scan_en         (scan_en),
    .test_mode       (test_mode)
  );

  // cluster side

  logic [31:0] node_base = '0;
  logic [31:0] leaf_base = '0;

  ray_source #(.LANES(LANES)) u_rays (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .ray_valid    (ray_valid),
    .ray_ready    (ray_ready),
    .ray_id       (ray_id),
    .ray_data     (ray_data),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_id    (result_id)
  );

  result_sink u_results (
    .clk             (core_clk),
    .rst_n           (cluster_rst_n),
    .core_rst_n      (core_rst_n),
    .result_valid    (result_valid),
    .result_ready    (result_ready),
    .result_id       (result_id),
    .result_t        (result_t),
    .result_hit      (result_hit),
    .result_overflow (result_overflow)
  );

  l1_model #(
    .LANES (LANES),
    .POOL  (POOL)
  ) u_l1 (
    .clk             (core_clk),
    .rst_n           (cluster_rst_n),
    .node_req_valid  (node_req_valid),
    .node_req_ready  (node_req_ready),
    .node_req_addr   (node_req_addr),
    .node_req_tag    (node_req_tag),
    .node_rsp_valid  (node_rsp_valid),
    .node_rsp_tag    (node_rsp_tag),
    .node_rsp_data   (node_rsp_data),
    .node_rsp_credit (node_rsp_credit),
    .node_base       (node_base)
  );

  triangle_model #(.LANES(LANES)) u_triangles (
    .clk            (core_clk),
    .rst_n          (cluster_rst_n),
    .leaf_req_valid (leaf_req_valid),
    .leaf_req_ready (leaf_req_ready),
    .leaf_req_id    (leaf_req_id),
    .leaf_req_addr  (leaf_req_addr),
    .leaf_req_count (leaf_req_count),
    .leaf_req_ray   (leaf_req_ray),
    .leaf_rsp_valid (leaf_rsp_valid),
    .leaf_rsp_ready (leaf_rsp_ready),
    .leaf_rsp_id    (leaf_rsp_id),
    .leaf_rsp_hit   (leaf_rsp_hit),
    .leaf_rsp_t     (leaf_rsp_t),
    .leaf_base      (leaf_base)
  );

  ahb_master u_ahb (
    .clk    (fabric_clk),
    .rst_n  (fabric_rst_n),
    .hsel   (hsel),
    .haddr  (haddr),
    .htrans (htrans),
    .hwrite (hwrite),
    .hsize  (hsize),
    .hburst (hburst),
    .hprot  (hprot),
    .hwdata (hwdata),
    .hready (hready),
    .hrdata (hrdata),
    .hresp  (hresp)
  );

  tap_driver u_tap (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo)
  );

  // scoreboard

  int           cycle = 0;
  int           ray_state [RAY_TABLE];
  int           queue_length [IDS];
  int           queue_ray [IDS][2];
  int           started_at [IDS];
  logic [31:0]  t_limit [IDS];
  logic         leaf_out [IDS];
  int           leaf_visits [IDS];
  logic         overdue [IDS];
  int           held_id = -1;
  int           accepted = 0;
  int           completed = 0;
  int           dropped = 0;
  int           longest = 0;
  int           held_rays = 0;
  int           hits = 0;
  int           overflows = 0;
  int           ray_limit = 20000;
  int           in_reset_edges = 0;
  int           since_release = 0;
  logic         credit_burst_seen = 1'b0;
  int           credit_burst_left = 0;
  logic         expect_root_fetch = 1'b1;
  logic         no_ray_expected = 1'b0;
  logic         check_first_access = 1'b0;
  int           watched_start = -1;
  int           watched_end = -1;
  int           watched_rays_left = 0;
  logic [31:0]  watched_node = '1;
  int           watched_fill = -1;
  int           watched_leaf_wait = -1;
  logic [31:0]  tag_address [128];
  int           node_requests = 0;
  int           last_activity = 0;
  logic         check_order = 1'b0;
  int           order_count [4];
  int           order_first [4];
  int           order_last [4];
  logic         watch_late = 1'b0;
  int           late_count [4];
  int           late_rows [4][64];
  logic         order_wrapped [4];
  int           lane_results [4];

  initial begin
    for (int id = 0; id < IDS; id++) begin
      queue_length[id] = 0;
      queue_ray[id][0] = 0;
      queue_ray[id][1] = 0;
      started_at[id] = 0;
      t_limit[id] = '0;
      leaf_out[id] = 1'b0;
      leaf_visits[id] = 0;
      overdue[id] = 1'b0;
    end
    for (int index = 0; index < RAY_TABLE; index++) begin
      ray_state[index] = RAY_NEW;
    end
    for (int lane = 0; lane < 4; lane++) begin
      lane_results[lane] = 0;
    end
  end

  // scene and expected results

  string        cases = "tests/cases";
  string        test = "random";
  int unsigned  seed = 1;
  logic [255:0] rays [RAY_TABLE];
  logic [63:0]  expected [RAY_TABLE];
  logic [7:0]   leaf_counts [LEAF_TABLE];
  logic [31:0]  scene [6];
  logic [23:0]  root_index = '0;
  int           node_first = 0;
  int           node_count = 0;
  int           leaf_total = 0;
  int           ray_total = 0;

  task automatic load_scene(input string name);
    string prefix;
    prefix = {cases, "/", name};
    for (int index = 0; index < 6; index++) begin
      scene[index] = 'x;
    end
    $readmemh({prefix, "_scene.hex"}, scene);
    if ($isunknown(scene[4]) || scene[4] == 0 || scene[2] == 0) begin
      fail($sformatf("cannot read %s_scene.hex", prefix));
      finish_bench();
    end
    root_index = scene[0][23:0];
    node_first = int'(scene[1]);
    node_count = int'(scene[2]);
    leaf_total = int'(scene[3]);
    ray_total = int'(scene[4]);
    watched_node = scene[5];
    for (int index = 0; index < LEAF_TABLE; index++) begin
      leaf_counts[index] = '0;
    end
    for (int index = 0; index < RAY_TABLE; index++) begin
      ray_state[index] = RAY_NEW;
    end
    watched_start = -1;
    watched_end = -1;
    watched_fill = -1;
    watched_leaf_wait = -1;
    $readmemh({prefix, "_leaves.hex"}, leaf_counts);
    $readmemh({prefix, "_rays.hex"}, rays);
    $readmemh({prefix, "_expect.hex"}, expected);
    u_l1.load({prefix, "_nodes.hex"}, node_first, node_count);
    u_rays.load({prefix, "_rays.hex"});
    $display("%t scene %s: root %0d, %0d nodes, %0d leaves, %0d rays", $realtime, name, root_index,
             node_count, leaf_total, ray_total);
  endtask

  // failures

  int errors = 0;
  logic finishing = 1'b0;

  task automatic fail(input string message);
    errors++;
    $display("%t ERROR %s", $realtime, message);
  endtask

  function automatic int error_total();
    return errors + u_l1.errors + u_triangles.errors + u_rays.errors + u_results.errors + u_ahb.errors
           + u_tap.errors;
  endfunction

  task automatic finish_bench();
    int total;
    if (finishing) begin
      return;
    end
    finishing = 1'b1;
    total = error_total();
    $display("%t %s: %0d rays accepted, %0d completed (%0d hits, %0d overflows), %0d dropped by reset",
             $realtime, test, accepted, completed, hits, overflows, dropped);
    $display("%t %s: %0d rays waited behind their id, longest ray %0d cycles", $realtime, test, held_rays,
             longest);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d check(s) failed in run %s", total, test);
    end
    $finish;
  endtask

  always @(posedge core_clk) begin
    if (!finishing && error_total() >= ERROR_LIMIT) begin
      finish_bench();
    end
  end

  function automatic int in_flight();
    return accepted - completed - dropped;
  endfunction

  task automatic start_ray(input int id);
    started_at[id] = cycle;
    t_limit[id] = rays[queue_ray[id][0]][255:224];
    leaf_out[id] = 1'b0;
    leaf_visits[id] = 0;
    overdue[id] = 1'b0;
  endtask

  task automatic drop_all();
    for (int id = 0; id < IDS; id++) begin
      for (int slot = 0; slot < queue_length[id]; slot++) begin
        ray_state[queue_ray[id][slot]] = RAY_DROPPED;
        dropped++;
      end
      queue_length[id] = 0;
      leaf_out[id] = 1'b0;
    end
    held_id = -1;
  endtask

  task automatic take_result();
    int          id;
    int          index;
    logic [63:0] word;
    id = int'(result_id);
    if (queue_length[id] == 0) begin
      fail($sformatf("result for ray id %02h, which has no ray in flight", id));
      return;
    end
    index = queue_ray[id][0];
    word = expected[index];
    if (leaf_out[id]) begin
      fail($sformatf("result of ray %0d (id %02h) while its leaf request is outstanding", index, id));
    end
    if (result_t !== word[31:0] || result_hit !== word[32] || result_overflow !== word[33]) begin
      fail($sformatf("ray %0d (id %02h): result t %08h hit %b overflow %b, expected t %08h hit %b overflow %b",
                     index, id, result_t, result_hit, result_overflow, word[31:0], word[32], word[33]));
    end
    if (leaf_visits[id] != int'(word[63:48])) begin
      fail($sformatf("ray %0d (id %02h): %0d leaf requests, expected %0d", index, id, leaf_visits[id],
                     word[63:48]));
    end
    if (ray_state[index] != RAY_FLYING) begin
      fail($sformatf("ray %0d (id %02h) completed twice", index, id));
    end
    ray_state[index] = RAY_DONE;
    completed++;
    lane_results[id / 64]++;
    hits += int'(result_hit);
    overflows += int'(result_overflow);
    if (cycle - started_at[id] > longest) begin
      longest = cycle - started_at[id];
    end
    if (check_order) begin
      check_result_order(id);
    end
    if (watch_late && late_count[id / 64] < 64) begin
      late_rows[id / 64][late_count[id / 64]] = id % 64;
      late_count[id / 64]++;
    end
    if (word[34]) begin
      watched_end = cycle;
      watched_rays_left = in_flight();
      $display("%t watched ray %0d finished after %0d cycles, %0d rays still in flight", $realtime, index,
               cycle - watched_start, watched_rays_left);
    end
    queue_ray[id][0] = queue_ray[id][1];
    queue_length[id]--;
    if (queue_length[id] > 0) begin
      held_id = -1;
      start_ray(id);
    end
  endtask

  // with every ray of a lane in the done list, the lane's results come out as
  // one rotation of its rows: ascending, with at most one wrap, and after the
  // wrap only rows below the first. The first few may have been picked before
  // the port closed, so the check starts with the fifth.
  task automatic check_result_order(input int id);
    int lane;
    int row;
    lane = id / 64;
    row = id % 64;
    order_count[lane]++;
    if (order_count[lane] <= 4) begin
      return;
    end
    if (order_count[lane] == 5) begin
      order_first[lane] = row;
    end else if (row < order_last[lane]) begin
      if (order_wrapped[lane]) begin
        fail($sformatf("lane %0d results wrap twice (row %0d after %0d)", lane, row, order_last[lane]));
      end
      order_wrapped[lane] = 1'b1;
    end
    if (order_wrapped[lane] && row >= order_first[lane]) begin
      fail($sformatf("lane %0d: row %0d comes after the wrap, but the rotation began at row %0d", lane, row,
                     order_first[lane]));
    end
    order_last[lane] = row;
  endtask

  task automatic take_ray();
    int id;
    int index;
    id = int'(ray_id);
    index = u_rays.offer_index;
    if (ray_data !== rays[index] || ray_state[index] != RAY_NEW || queue_length[id] > 1 || id >= LANES * 64) begin
      fail($sformatf("testbench sent ray %0d on id %02h out of turn", index, id));
      return;
    end
    if (no_ray_expected) begin
      fail($sformatf("ray %0d (id %02h) accepted while BIST has been requested", index, id));
    end
    if (watched_start < 0 && expected[index][34]) begin
      watched_start = cycle;
    end
    ray_state[index] = RAY_FLYING;
    accepted++;
    queue_ray[id][queue_length[id]] = index;
    queue_length[id]++;
    if (queue_length[id] == 1) begin
      start_ray(id);
    end else begin
      held_id = id;
      held_rays++;
    end
  endtask

  task automatic take_leaf_request();
    int          id;
    int          index;
    logic [31:0] offset;
    logic [31:0] leaf;
    id = int'(leaf_req_id);
    if (queue_length[id] == 0) begin
      fail($sformatf("leaf request for ray id %02h, which has no ray in flight", id));
      return;
    end
    index = queue_ray[id][0];
    if (leaf_out[id]) begin
      fail($sformatf("second leaf request of ray %0d (id %02h)", index, id));
    end
    if (leaf_req_ray[223:0] !== rays[index][223:0]) begin
      fail($sformatf("leaf request of ray %0d (id %02h) carries another ray record", index, id));
    end
    if (leaf_req_ray[255:224] !== t_limit[id]) begin
      fail($sformatf("leaf request of ray %0d (id %02h) has t_max %08h, expected %08h", index, id,
                     leaf_req_ray[255:224], t_limit[id]));
    end
    offset = leaf_req_addr - leaf_base;
    leaf = offset >> 6;
    if (offset[5:0] != 0 || leaf >= 32'(leaf_total) || leaf_counts[leaf[9:0]] == 0
        || leaf_counts[leaf[9:0]][3:0] != leaf_req_count) begin
      fail($sformatf("leaf request of ray %0d (id %02h): address %08h count %0d is no leaf of the scene (LEAF_BASE %08h)",
                     index, id, leaf_req_addr, leaf_req_count, leaf_base));
    end
    leaf_out[id] = 1'b1;
    leaf_visits[id]++;
    if (expected[index][34] && watched_fill >= 0) begin
      watched_leaf_wait = cycle - watched_fill;
    end
  endtask

  task automatic take_leaf_return();
    int id;
    id = int'(leaf_rsp_id);
    if (!leaf_out[id]) begin
      fail($sformatf("leaf return for ray id %02h taken with no request outstanding", id));
      return;
    end
    leaf_out[id] = 1'b0;
    if (leaf_rsp_hit) begin
      t_limit[id] = leaf_rsp_t;
    end
  endtask

  always @(posedge core_clk) begin
    cycle++;
    if (!core_rst_n) begin
      // registered outputs fall at the first edge in reset, so they are checked from the second
      if (in_reset_edges > 0) begin
        if (ray_ready !== 1'b0 || leaf_rsp_ready !== 1'b0) begin
          fail($sformatf("ready high in reset: ray_ready %b leaf_rsp_ready %b", ray_ready, leaf_rsp_ready));
        end
        if (node_rsp_credit !== 1'b0) begin
          fail("node_rsp_credit high in reset");
        end
        if (result_valid !== 1'b0 || node_req_valid !== 1'b0 || leaf_req_valid !== 1'b0) begin
          fail($sformatf("valid in reset: result %b node request %b leaf request %b", result_valid,
                         node_req_valid, leaf_req_valid));
        end
      end
      if (in_reset_edges == 0) begin
        drop_all();
      end
      in_reset_edges++;
      since_release = 0;
      credit_burst_seen = 1'b0;
      credit_burst_left = 0;
      expect_root_fetch = 1'b1;
    end else begin
      if (in_reset_edges > 0 && cycle > 1 && check_first_access && !ray_valid) begin
        fail("testbench: no ray offered in the first cycle after the core reset");
      end
      in_reset_edges = 0;
      since_release++;

      // credits: none in the first ten cycles, then a burst of one for each pool entry
      if (node_rsp_credit !== 1'b0 && node_rsp_credit !== 1'b1) begin
        fail("node_rsp_credit is unknown");
      end
      if (since_release <= 10 && node_rsp_credit) begin
        fail($sformatf("credit returned in cycle %0d after core_rst_n rose", since_release));
      end
      if (credit_burst_left > 0) begin
        if (!node_rsp_credit) begin
          fail($sformatf("initial credit burst broken after %0d credits", POOL - credit_burst_left));
        end
        credit_burst_left--;
      end else if (!credit_burst_seen && node_rsp_credit) begin
        credit_burst_seen = 1'b1;
        credit_burst_left = POOL - 1;
      end

      // ray held behind an id in flight
      if (held_id >= 0 && ray_ready) begin
        fail($sformatf("ray_ready high while a ray on id %02h waits for its earlier result", held_id));
      end

      if ((node_req_valid && node_req_ready) || (leaf_req_valid && leaf_req_ready)
          || (leaf_rsp_valid && leaf_rsp_ready) || (ray_valid && ray_ready)) begin
        last_activity = cycle;
      end
      if (result_valid && result_ready) begin
        take_result();
      end
      if (ray_valid && ray_ready) begin
        take_ray();
      end
      if (leaf_rsp_valid && leaf_rsp_ready) begin
        take_leaf_return();
      end
      if (leaf_req_valid && leaf_req_ready) begin
        take_leaf_request();
      end
      if (node_rsp_valid && ((tag_address[node_rsp_tag] - node_base) >> 6) == watched_node) begin
        watched_fill = cycle;
      end
      if (node_req_valid && node_req_ready) begin
        tag_address[node_req_tag] = node_req_addr;
        node_requests++;
        if (expect_root_fetch) begin
          expect_root_fetch = 1'b0;
          if (node_req_addr !== node_base + 32'({root_index, 6'b0})) begin
            fail($sformatf("first node request %08h is not the root %08h", node_req_addr,
                           node_base + 32'({root_index, 6'b0})));
          end
        end
      end

      if (cycle % 64 == 0) begin
        for (int id = 0; id < IDS; id++) begin
          if (queue_length[id] > 0 && !overdue[id] && cycle - started_at[id] > ray_limit) begin
            overdue[id] = 1'b1;
            fail($sformatf("ray %0d (id %02h) in flight for more than %0d cycles", queue_ray[id][0], id,
                           ray_limit));
          end
        end
      end
    end
  end

  // credits held by the L1, counted at the port
  int port_credits = 0;

  always @(posedge core_clk) begin
    if (!cluster_rst_n) begin
      port_credits = 0;
    end else begin
      if (node_rsp_valid) begin
        if (port_credits == 0) begin
          fail($sformatf("node response tag %02h delivered without a credit", node_rsp_tag));
        end else begin
          port_credits--;
        end
      end
      if (node_rsp_credit === 1'b1) begin
        port_credits++;
      end
    end
  end

  // steps shared by the runs

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic fabric_cycles(input int count);
    repeat (count) @(posedge fabric_clk);
  endtask

  task automatic wait_configured();
    logic [31:0] status;
    for (int attempt = 0; attempt < 200; attempt++) begin
      u_ahb.read(REG_STATUS, status);
      if (status[0] == 1'b0) begin
        return;
      end
    end
    fail("STATUS.PENDING stays high");
  endtask

  // lane count, credits sent after a core reset and memory count, a byte each
  task automatic check_config(input logic [31:0] data, input string when);
    if (data[7:0] !== 8'(LANES) || data[15:8] !== 8'(POOL) || data[23:16] !== 8'(3 * LANES)
        || data[31:24] !== 8'd0) begin
      fail($sformatf("CONFIG %s reads %08h (lanes %0d, credits %0d, memories %0d, bits 31:24 %02h), expected %0d, %0d, %0d and 00",
                     when, data, data[7:0], data[15:8], data[23:16], data[31:24], LANES, POOL, 3 * LANES));
    end
  endtask

  task automatic read_config(input string when);
    logic [31:0] data;
    u_ahb.read(REG_CONFIG, data);
    check_config(data, when);
  endtask

  task automatic configure(input logic [31:0] node_value, input logic [31:0] leaf_value,
                           input logic [23:0] root_value);
    u_ahb.write(REG_NODE_BASE, node_value);
    u_ahb.write(REG_LEAF_BASE, leaf_value);
    u_ahb.write(REG_ROOT_INDEX, {8'b0, root_value});
    wait_configured();
    node_base = {node_value[31:6], 6'b0};
    leaf_base = {leaf_value[31:6], 6'b0};
    expect_root_fetch = 1'b1;
  endtask

  task automatic send_rays(input int first, input int count);
    u_rays.next_ray = first;
    u_rays.last_ray = first + count;
    u_rays.enable = 1'b1;
  endtask

  // waits until every ray handed to the source has been sent and has finished
  task automatic drain(input int limit);
    int start;
    start = cycle;
    while (u_rays.next_ray < u_rays.last_ray || ray_valid || in_flight() > 0) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("rays not finished after %0d cycles: %0d in flight, %0d left to send", limit,
                       in_flight(), u_rays.last_ray - u_rays.next_ray));
        finish_bench();
      end
    end
    u_rays.enable = 1'b0;
    core_cycles(40);
    check_idle();
  endtask

  task automatic check_idle();
    if (u_l1.credits != POOL || u_l1.outstanding != 0) begin
      fail($sformatf("idle unit: the L1 holds %0d credits with %0d responses unreturned, expected %0d and 0",
                     u_l1.credits, u_l1.outstanding, POOL));
    end
    if (result_valid || node_req_valid || leaf_req_valid) begin
      fail("idle unit still offers a result or a request");
    end
  endtask

  task automatic check_all_done(input int first, input int count);
    int missing;
    missing = 0;
    for (int index = first; index < first + count; index++) begin
      if (ray_state[index] != RAY_DONE && ray_state[index] != RAY_DROPPED) begin
        missing++;
      end
    end
    if (missing > 0) begin
      fail($sformatf("%0d rays of %0d..%0d never completed", missing, first, first + count - 1));
    end
  endtask

  task automatic set_traffic(input int stress);
    // stress 0: every port always ready; 1: moderate; 2: heavy back-pressure
    u_l1.reorder = stress > 0;
    u_l1.latency_min = stress > 0 ? 1 : 20;
    u_l1.latency_max = stress > 0 ? 100 : 20;
    u_l1.lane_skew = stress > 0 ? 9 : 0;
    u_l1.ready_percent = stress > 1 ? 70 : (stress > 0 ? 90 : 100);
    u_l1.stall_permille = stress > 1 ? 2 : 0;
    u_l1.stall_min = 5;
    u_l1.stall_max = 60;
    u_triangles.reorder = stress > 0;
    u_triangles.latency_min = stress > 0 ? 1 : 2;
    u_triangles.latency_max = stress > 0 ? 40 : 2;
    u_triangles.ready_percent = stress > 1 ? 60 : (stress > 0 ? 85 : 100);
    u_triangles.stall_permille = stress > 1 ? 1 : 0;
    u_triangles.stall_min = 200;
    u_triangles.stall_max = 1200;
    u_triangles.drop_percent = stress > 1 ? 40 : 0;
    u_triangles.return_percent = stress > 1 ? 70 : 100;
    u_results.ready_percent = stress > 1 ? 70 : (stress > 0 ? 90 : 100);
    u_results.stall_permille = stress > 1 ? 2 : 0;
    u_results.stall_min = 10;
    u_results.stall_max = 300;
    u_rays.gap_percent = stress > 1 ? 30 : (stress > 0 ? 10 : 0);
    u_rays.reuse_percent = stress > 1 ? 3 : 0;
  endtask

  realtime core_released = 0.0;

  task automatic reset_core(input int length);
    // asserted and released away from the clock edges, as the pin is asynchronous
    @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b0;
    core_cycles(length);
    #(core_period * 0.6);
    core_rst_n = 1'b1;
    core_released = $realtime;
  endtask

  // TAP access

  task automatic tap_check_idcode();
    logic [63:0] captured;
    u_tap.shift_dr(64'h0, 32, captured);
    if (captured[31:0] !== IDCODE) begin
      fail($sformatf("IDCODE reads %08h, expected %08h", captured[31:0], IDCODE));
    end
  endtask

  // A cleared start bit falls on the falling edge in Update-DR, half a tck
  // period before the scan ends, and ray_ready may rise from then on.
  task automatic bist_request(input logic value);
    logic [63:0] captured;
    u_tap.instruction(IR_BIST_CTRL);
    if (!value) begin
      fork
        begin
          @(u_tap.update_time);
          no_ray_expected = 1'b0;
        end
      join_none
    end
    u_tap.shift_dr({63'b0, value}, 1, captured);
  endtask

  task automatic bist_status(output logic [28:0] status);
    logic [63:0] captured;
    u_tap.instruction(IR_BIST_STATUS);
    u_tap.shift_dr(64'h0, 29, captured);
    status = captured[28:0];
  endtask

  task automatic bist_wait(output logic [28:0] status);
    for (int attempt = 0; attempt < 40; attempt++) begin
      bist_status(status);
      if (status[0] === 1'b1) begin
        return;
      end
      #2000;
    end
    fail("BIST done never set");
  endtask

  task automatic bist_check(input logic [28:0] status, input logic [11:0] expected_fail);
    int cycles;
    cycles = int'(status[28:13]);
    if (status[0] !== 1'b1 || status[12:1] !== expected_fail) begin
      fail($sformatf("BIST_STATUS done %b fail %03h, expected done 1 fail %03h", status[0], status[12:1],
                     expected_fail));
    end
    if (cycles < 1280 || cycles >= 20000) begin
      fail($sformatf("BIST took %0d cycles, outside 1280 to 19999", cycles));
    end
  endtask

  // ray_ready must fall within a tck period and a few core cycles of the start bit's update
  task automatic expect_drain_after_request();
    realtime update;
    update = u_tap.update_time;
    while ($realtime < update + 20.0 + 16 * core_period) begin
      @(posedge core_clk);
    end
    no_ray_expected = 1'b1;
  endtask

  task automatic release_test_reset();
    logic seen;
    trst_n = 1'b0;
    #45;
    trst_n = 1'b1;
    #15;
    u_tap.step(1'b0, 1'b0, seen);
  endtask

  // runs

  task automatic run_workload();
    int fills_start [4];
    int fills_end [4];
    int waits_start;
    int slowest;
    int first_cycle;
    realtime window_start;
    realtime window_end;

    load_scene("deep");
    configure(32'h4000_0000, 32'h6000_0000, root_index);
    set_traffic(0);
    u_l1.latency_min = 100;
    u_l1.latency_max = 100;
    u_triangles.latency_min = 4;
    u_triangles.latency_max = 4;

    // ids reuse the lowest free row, which starves high rows behind any list that is not fair
    u_rays.lowest_row = 1'b1;
    send_rays(0, ray_total);

    while (accepted == 0) begin
      @(posedge core_clk);
    end
    first_cycle = cycle;
    core_cycles(2000);
    window_start = $realtime;
    waits_start = u_l1.credit_waits;
    for (int lane = 0; lane < 4; lane++) begin
      fills_start[lane] = u_l1.fills[lane];
    end
    core_cycles(1000);
    window_end = $realtime;
    for (int lane = 0; lane < 4; lane++) begin
      fills_end[lane] = u_l1.fills[lane];
    end
    if (u_rays.next_ray >= u_rays.last_ray) begin
      fail("the workload ran out of new rays inside its window");
    end
    $display("%t %0d cycles of the window had a node response due but no credit", $realtime,
             u_l1.credit_waits - waits_start);

    slowest = 1 << 30;
    for (int lane = 0; lane < LANES; lane++) begin
      $display("%t lane %0d: %0d box visits in 1000 cycles", $realtime, lane, fills_end[lane] - fills_start[lane]);
      if (fills_end[lane] - fills_start[lane] < slowest) begin
        slowest = fills_end[lane] - fills_start[lane];
      end
    end
    $display("FIGURE lane_visits_per_kcycle %0d", slowest);
    $display("FIGURE workload_start_ns %0.1f", window_start);
    $display("FIGURE workload_end_ns %0.1f", window_end);

    drain(200000);
    check_all_done(0, ray_total);
    check_every_lane();
  endtask

  task automatic check_every_lane();
    for (int lane = 0; lane < LANES; lane++) begin
      $display("%t lane %0d: %0d rays finished", $realtime, lane, lane_results[lane]);
      if (lane_results[lane] == 0) begin
        fail($sformatf("no ray finished in lane %0d", lane));
      end
    end
  endtask

  task automatic run_random();
    logic [31:0] node_value;
    logic [31:0] leaf_value;
    u_l1.seed(seed);
    u_triangles.seed(seed * 3);
    u_results.seed(seed * 5);
    u_rays.seed(seed * 7);
    set_traffic(2);
    ray_limit = 40000;

    // The second seed puts addresses across 2^32, runs the overflow scene
    // first so that its rows are reused, and reuses ids more often and back to back.
    node_value = seed[0] ? 32'h1234_5600 : 32'hFFFF_F000 - 32'h0000_0800;
    leaf_value = seed[0] ? 32'h8000_0040 : 32'hFFFF_E000;
    if (!seed[0]) begin
      u_rays.lowest_row = 1'b1;
      u_rays.reuse_percent = 10;
      u_rays.gap_percent = 5;
    end
    for (int phase = 0; phase < 2; phase++) begin
      load_scene((phase == 0) == seed[0] ? "general" : "overflow");
      configure(node_value, leaf_value, root_index);
      send_rays(0, ray_total);
      drain(300000);
      check_all_done(0, ray_total);
      node_value = node_value ^ 32'h0100_0000;
      leaf_value = leaf_value ^ 32'h0010_0000;
    end
    check_every_lane();
  endtask

  task automatic check_watched(input string what, input int bound, input int busy);
    if (watched_start < 0 || watched_end < 0) begin
      fail($sformatf("the %s ray was not seen", what));
    end else begin
      if (watched_end - watched_start > bound) begin
        fail($sformatf("the %s ray took %0d cycles, more than %0d", what, watched_end - watched_start, bound));
      end
      if (watched_rays_left < busy) begin
        fail($sformatf("only %0d other rays were in flight when the %s ray finished", watched_rays_left, what));
      end
    end
  endtask

  task automatic run_starve();
    load_scene("starve");
    configure(32'h0200_0000, 32'h0300_0000, root_index);
    set_traffic(0);
    send_rays(0, ray_total);
    drain(200000);
    check_all_done(0, ray_total);
    check_watched("leaf-bound", 2000, LANES * 16);

    // box warps win until the leaf type has been passed over in 64 frames
    $display("%t leaf request of the leaf-bound ray %0d cycles after the fill of its last node", $realtime,
             watched_leaf_wait);
    if (watched_leaf_wait < 64 * 4) begin
      fail($sformatf("leaf request %0d cycles after the last node's fill, before the leaf type could starve",
                     watched_leaf_wait));
    end

    behind_in_each_lane();
  endtask

  // the rays of the behind scene in each lane in turn, so that every lane's slab tester meets them all
  task automatic behind_in_each_lane();
    int finished;
    for (int lane = 0; lane < LANES; lane++) begin
      load_scene("behind");
      configure(32'h0A00_0000, 32'h0B00_0000, root_index);
      finished = lane_results[lane];
      u_rays.lane_mask = 1 << lane;
      send_rays(0, ray_total);
      drain(50000);
      check_all_done(0, ray_total);
      if (lane_results[lane] - finished != ray_total) begin
        fail($sformatf("lane %0d finished %0d of the %0d rays of the behind scene", lane,
                       lane_results[lane] - finished, ray_total));
      end
    end
    u_rays.lane_mask = 15;
  endtask

  // STATUS read back to back from a core reset release. Each read counts at the
  // edge that sampled its address phase. PENDING must be high from three core
  // and three fabric cycles after the release until the reload ends, and then
  // stay low, since nothing is written meanwhile.
  task automatic check_reload_pending(input realtime released);
    realtime     bound;
    realtime     sampled;
    realtime     fell;
    int          tickets [8];
    logic        resp;
    logic [31:0] data;
    int          waits;
    int          high;
    int          low;
    logic        late;
    bound = released + 3 * core_period + 3 * 2.0;
    fell = 0.0;
    high = 0;
    low = 0;
    late = 1'b0;
    for (int batch = 0; batch < 40 && low < 8; batch++) begin
      for (int index = 0; index < 8; index++) begin
        u_ahb.post(1'b1, 2'b10, 1'b0, REG_STATUS, 3'd2, 32'h0, tickets[index]);
      end
      for (int index = 0; index < 8; index++) begin
        u_ahb.collect(tickets[index], resp, data, waits);
        sampled = u_ahb.sampled_at(tickets[index]);
        if (resp || waits != 0) begin
          fail($sformatf("STATUS read after the core reset gave %0s with %0d wait states", resp ? "ERROR" : "OKAY",
                         waits));
        end else if (sampled >= bound && data[0]) begin
          if (low > 0) begin
            fail($sformatf("PENDING high again %0.1f ns after the core reset release, with no write",
                           sampled - released));
          end
          high++;
        end else if (sampled >= bound && high == 0) begin
          if (!late) begin
            fail($sformatf("PENDING reads 0 %0.1f ns after the core reset release, expected 1 from %0.1f ns",
                           sampled - released, bound - released));
          end
          late = 1'b1;
        end else if (sampled >= bound) begin
          if (low == 0) begin
            fell = sampled;
          end
          low++;
        end
      end
    end
    if (low == 0 && high > 0) begin
      fail("PENDING still high 320 reads after the core reset release");
    end
    if (low > 0) begin
      $display("%t PENDING read high %0d times after the core reset release, low from %0.1f ns after it",
               $realtime, high, fell - released);
    end
  endtask

  task automatic run_core_reset();
    logic [28:0] status;
    logic [28:0] finished;
    int          ticket;
    logic        resp;
    logic [31:0] data;
    int          waits;
    load_scene("general");
    configure(32'h0040_0000, 32'h0080_0000, root_index);
    u_l1.seed(seed);
    u_triangles.seed(seed + 11);
    u_results.seed(seed + 13);
    u_rays.seed(seed + 17);
    set_traffic(1);
    u_rays.gap_percent = 70;
    send_rays(0, 240);

    // resets in mid-traffic, with a ray on the port in the first cycle after each
    for (int round = 0; round < 3; round++) begin
      core_cycles(400 + 150 * round);
      if (in_flight() == 0) begin
        fail("no rays in flight at the core reset");
      end
      u_rays.gap_percent = 0;
      check_first_access = 1'b1;
      reset_core(3 + round * 2);
      $display("%t core reset %0d released, %0d rays dropped so far", $realtime, round, dropped);
      core_cycles(30);
      check_first_access = 1'b0;
      u_rays.gap_percent = 70;
    end
    drain(200000);
    check_all_done(0, 240);
    if (dropped == 0) begin
      fail("the core resets dropped no ray");
    end

    // a write during the reload waits for it and is applied after it
    reset_core(4);
    fabric_cycles(3);
    u_ahb.write(REG_NODE_BASE, 32'h0123_4000);
    wait_configured();
    node_base = 32'h0123_4000;
    send_rays(240, 20);
    drain(100000);
    check_all_done(240, 20);

    // a write while the core is held in reset completes at once and travels with the reload
    fork
      reset_core(150);
      begin
        fabric_cycles(20);
        u_ahb.expect_read(REG_STATUS, 32'h0);
        u_ahb.post(1'b1, 2'b10, 1'b1, REG_NODE_BASE, 3'd2, 32'h0234_8000, ticket);
        u_ahb.collect(ticket, resp, data, waits);
        if (resp || waits != 0) begin
          fail($sformatf("write while the core is held in reset gave %0s with %0d wait states, expected OKAY and none",
                         resp ? "ERROR" : "OKAY", waits));
        end
        u_ahb.expect_read(REG_STATUS, 32'h0);
        u_ahb.expect_read(REG_NODE_BASE, 32'h0234_8000);
        u_ahb.expect_read(REG_ID, BLOCK_ID);
        read_config("while the core is held in reset");
        if (core_rst_n !== 1'b0) begin
          fail("testbench: the core left reset before STATUS was read");
        end
      end
    join
    check_reload_pending(core_released);
    node_base = 32'h0234_8000;
    send_rays(260, 20);
    drain(100000);
    check_all_done(260, 20);

    // a core reset stops a BIST run and clears its results; a new run needs a new start
    release_test_reset();
    bist_request(1'b1);
    expect_drain_after_request();
    core_cycles(400);
    no_ray_expected = 1'b0;
    reset_core(4);
    core_cycles(100);
    bist_status(status);
    if (status[0] !== 1'b0) begin
      fail("BIST_STATUS done survives a core reset");
    end
    core_cycles(2500);
    bist_status(status);
    if (status[0] !== 1'b0) begin
      fail("a BIST run started after a core reset without a new start");
    end
    bist_request(1'b0);
    core_cycles(40);
    send_rays(280, 40);
    drain(100000);
    check_all_done(280, 40);
    bist_request(1'b1);
    expect_drain_after_request();
    bist_wait(status);
    bist_check(status, 12'h0);

    // BIST_STATUS captured at moments just after a core reset, each after a finished run
    finished = status;
    for (int moment = 0; moment < 5; moment++) begin
      if (moment > 0) begin
        bist_again(finished);
      end
      status_after_core_reset(finished, 3.0 + 9.0 * moment);
    end
    bist_request(1'b0);
  endtask

  // a new run after the start bit falls and rises, with the same results
  task automatic bist_again(input logic [28:0] finished);
    logic [28:0] status;
    bist_request(1'b0);
    bist_request(1'b1);
    expect_drain_after_request();
    core_cycles(1300);
    bist_wait(status);
    if (status !== finished) begin
      fail($sformatf("BIST_STATUS reads %08h after a repeated run, expected %08h", status, finished));
    end
  endtask

  // A BIST_STATUS scan with core_rst_n asserted for twelve core cycles, lead ns
  // before the rising tck edge that leaves Capture-DR. tck is stopped in
  // Run-Test/Idle first, so that the scan starts on a known edge. The capture
  // may read done 0, or done 1 with the finished run whole.
  task automatic status_after_core_reset(input logic [28:0] finished, input realtime lead);
    realtime     capture;
    logic [63:0] captured;
    @(negedge tck);
    tck_run = 1'b0;
    #195.0;
    tck_run = 1'b1;
    // tck rises 5 ns from now, the scan's first step is on the next falling
    // edge, and Capture-DR is left on the third rising edge after that
    capture = $realtime + 65.0;
    fork
      u_tap.shift_dr(64'h0, 29, captured);
      begin
        #(capture - lead - $realtime);
        core_rst_n = 1'b0;
        no_ray_expected = 1'b0;
        #(12 * core_period);
        core_rst_n = 1'b1;
        core_released = $realtime;
      end
      begin
        #(capture - 0.5 - $realtime);
        if (u_tap.state.name() != "CAPTURE_DR") begin
          fail($sformatf("testbench: the TAP is in %s, not Capture-DR, before the capture edge", u_tap.state.name()));
        end
      end
    join
    $display("%t BIST_STATUS captured %08h with core_rst_n asserted %0.1f ns before the capture edge", $realtime,
             captured[28:0], lead);
    if (captured[0] === 1'b1 && captured[28:0] !== finished) begin
      fail($sformatf("BIST_STATUS captured %08h with core_rst_n asserted %0.1f ns before the capture edge: done 1, but the finished run read %08h (fail %03h, %0d cycles)",
                     captured[28:0], lead, finished, finished[12:1], finished[28:13]));
    end else if (captured[0] !== 1'b1 && captured[28:0] !== 29'd0) begin
      fail($sformatf("BIST_STATUS captured %08h with core_rst_n asserted %0.1f ns before the capture edge: done 0 with other bits set",
                     captured[28:0], lead));
    end
  endtask

  task automatic fabric_reset_after(input int fabric_edges);
    fabric_cycles(fabric_edges);
    #0.3;
    fabric_rst_n = 1'b0;
  endtask

  // a transfer in the first cycle after the release: its address phase is
  // driven at the last edge in reset and sampled at the first edge after it
  task automatic fabric_release_with(input logic write, input logic [11:0] addr, input logic [31:0] value,
                                     output logic resp, output logic [31:0] rdata);
    int ticket;
    int waits;
    fabric_cycles(2);
    #0.1;
    u_ahb.post(1'b1, 2'b10, write, addr, 3'd2, value, ticket);
    @(posedge fabric_clk);
    #0.2;
    fabric_rst_n = 1'b1;
    u_ahb.collect(ticket, resp, rdata, waits);
  endtask

  task automatic fabric_release_with_write(input logic [11:0] addr, input logic [31:0] value);
    logic resp;
    logic [31:0] rdata;
    fabric_release_with(1'b1, addr, value, resp, rdata);
    if (resp) begin
      fail($sformatf("write of %03h in the first cycle after the fabric reset gave ERROR", addr));
    end
  endtask

  task automatic fabric_release_with_read(input logic [11:0] addr, output logic [31:0] rdata);
    logic resp;
    fabric_release_with(1'b0, addr, 32'h0, resp, rdata);
    if (resp) begin
      fail($sformatf("read of %03h in the first cycle after the fabric reset gave ERROR", addr));
    end
  endtask

  task automatic run_fabric_reset();
    logic [31:0] node_value;
    logic [31:0] leaf_value;
    int ticket;
    logic resp;
    logic [31:0] rdata;
    int waits;
    int second;
    int next;

    load_scene("general");
    configure(32'h0500_0000, 32'h0600_0000, root_index);
    u_l1.seed(seed);
    u_triangles.seed(seed + 1);
    u_results.seed(seed + 2);
    u_rays.seed(seed + 3);
    set_traffic(1);

    // rays in flight through a reset that cuts a handshake rewriting the same values
    send_rays(0, 64);
    core_cycles(600);
    u_ahb.post(1'b1, 2'b10, 1'b1, REG_NODE_BASE, 3'd2, 32'h0500_0000, ticket);
    u_ahb.collect(ticket, resp, rdata, waits);
    fabric_reset_after(1);
    fabric_release_with_write(REG_LEAF_BASE, 32'h0600_0000);
    u_ahb.expect_read(REG_NODE_BASE, 32'h0);
    u_ahb.expect_read(REG_ROOT_INDEX, 32'h0);
    u_ahb.expect_read(REG_ID, BLOCK_ID);
    drain(100000);
    check_all_done(0, 64);

    // a reset while a second write waits for the first one's handshake: the
    // first value is delivered, the waiting one was never accepted
    u_ahb.post(1'b1, 2'b10, 1'b1, REG_NODE_BASE, 3'd2, 32'h0550_0000, ticket);
    u_ahb.post(1'b1, 2'b10, 1'b1, REG_NODE_BASE, 3'd2, 32'h0560_0000, second);
    u_ahb.collect(ticket, resp, rdata, waits);
    fabric_cycles(1);
    if (hreadyout !== 1'b0) begin
      fail("testbench: the second write did not wait");
    end
    #0.3;
    fabric_rst_n = 1'b0;
    fabric_release_with_write(REG_LEAF_BASE, 32'h0600_0000);
    wait_configured();
    u_ahb.expect_read(REG_NODE_BASE, 32'h0);
    node_base = 32'h0550_0000;
    expect_root_fetch = 1'b1;
    send_rays(64, 12);
    drain(100000);
    check_all_done(64, 12);

    // a reset at moments across a fabric cycle while a write to LEAF_BASE waits
    // behind one to NODE_BASE; the waiting write is never accepted
    for (int moment = 0; moment < 4; moment++) begin
      u_ahb.post(1'b1, 2'b10, 1'b1, REG_NODE_BASE, 3'd2, 32'h0570_0000, ticket);
      u_ahb.post(1'b1, 2'b10, 1'b1, REG_LEAF_BASE, 3'd2, 32'h0580_0000, second);
      u_ahb.collect(ticket, resp, rdata, waits);
      fabric_cycles(1);
      #(0.2 + 0.5 * moment);
      if (hreadyout !== 1'b0) begin
        fail("testbench: the write to LEAF_BASE did not wait");
      end
      fabric_rst_n = 1'b0;
      fabric_cycles(2);
      #0.2;
      fabric_rst_n = 1'b1;
      u_ahb.collect(second, resp, rdata, waits);
      fabric_cycles(4);
      wait_configured();
      u_ahb.expect_read(REG_NODE_BASE, 32'h0);
      u_ahb.expect_read(REG_LEAF_BASE, 32'h0);
    end

    // a reset at each fabric cycle of a handshake; later rays show the applied values
    next = 76;
    for (int edge_count = 0; edge_count < 12; edge_count++) begin
      node_value = 32'h1000_0000 * (edge_count + 1) + 32'h0004_0000;
      leaf_value = 32'h0800_0000 * (edge_count + 1) + 32'h0000_2000;
      u_ahb.post(1'b1, 2'b10, 1'b1, REG_NODE_BASE, 3'd2, node_value, ticket);
      u_ahb.collect(ticket, resp, rdata, waits);
      fabric_reset_after(edge_count);
      fabric_release_with_write(REG_LEAF_BASE, leaf_value);
      wait_configured();
      u_ahb.expect_read(REG_NODE_BASE, 32'h0);
      u_ahb.expect_read(REG_LEAF_BASE, leaf_value);
      u_ahb.expect_read(REG_ROOT_INDEX, 32'h0);
      node_base = node_value;
      leaf_base = leaf_value;
      expect_root_fetch = 1'b1;
      send_rays(next, 12);
      drain(100000);
      next += 12;
    end
    check_all_done(0, next);

    // ID and CONFIG in the first cycle after a release, with rays in flight, and
    // a write to CONFIG there, which ends with ERROR
    send_rays(next, 24);
    core_cycles(200);
    fabric_reset_after(2);
    fabric_release_with_read(REG_CONFIG, rdata);
    check_config(rdata, "in the first cycle after a fabric reset");
    fabric_reset_after(1);
    fabric_release_with_read(REG_ID, rdata);
    if (rdata !== BLOCK_ID) begin
      fail($sformatf("ID in the first cycle after a fabric reset reads %08h, expected %08h", rdata, BLOCK_ID));
    end
    fabric_reset_after(1);
    fabric_release_with(1'b1, REG_CONFIG, 32'hFFFF_FFFF, resp, rdata);
    if (!resp) begin
      fail("write to CONFIG in the first cycle after a fabric reset gave OKAY");
    end
    read_config("after a write to it in the first cycle after a fabric reset");
    drain(100000);
    check_all_done(next, 24);
  endtask

  task automatic run_tap_reset();
    logic [28:0] status;
    load_scene("general");
    configure(32'h0700_0000, 32'h0900_0000, root_index);
    u_l1.seed(seed);
    u_triangles.seed(seed + 5);
    u_results.seed(seed + 6);
    u_rays.seed(seed + 7);
    set_traffic(1);
    u_rays.gap_percent = 0;
    release_test_reset();
    tap_check_idcode();

    // Test-Logic-Reset by TMS alone selects IDCODE again
    u_tap.instruction(IR_BYPASS);
    u_tap.go_idle();
    tap_check_idcode();

    send_rays(0, 200);
    core_cycles(400);
    trst_n = 1'b0;
    #30;
    trst_n = 1'b1;
    #12;
    u_tap.step(1'b0, 1'b0, status[0]);
    core_cycles(400);
    bist_request(1'b1);
    expect_drain_after_request();
    $display("%t BIST requested, %0d rays in flight", $realtime, in_flight());
    while (in_flight() > 0) begin
      @(posedge core_clk);
    end
    $display("%t rays drained", $realtime);
    core_cycles(300);
    $display("%t test reset", $realtime);

    // test reset with tck stopped low, during the March; it clears the start bit
    @(negedge tck);
    tck_run = 1'b0;
    #35;
    trst_n = 1'b0;
    no_ray_expected = 1'b0;
    #50;
    trst_n = 1'b1;
    #25;
    tck_run = 1'b1;
    u_tap.step(1'b0, 1'b0, status[0]);
    tap_check_idcode();

    drain(200000);
    check_all_done(0, 200);

    bist_request(1'b1);
    expect_drain_after_request();
    bist_wait(status);
    bist_check(status, 12'h0);
    bist_request(1'b0);
    send_rays(200, 60);
    drain(100000);
    check_all_done(200, 60);
  endtask

  task automatic run_ahb();
    logic [31:0] data;
    int          tickets [4];
    logic        resp;
    int          waits;

    // reset values
    u_ahb.expect_read(REG_ID, BLOCK_ID);
    read_config("after reset");
    u_ahb.expect_read(REG_NODE_BASE, 32'h0);
    u_ahb.expect_read(REG_LEAF_BASE, 32'h0);
    u_ahb.expect_read(REG_ROOT_INDEX, 32'h0);
    u_ahb.expect_read(REG_STATUS, 32'h0);

    // field widths
    u_ahb.write(REG_NODE_BASE, 32'hFFFF_FFFF);
    u_ahb.write(REG_LEAF_BASE, 32'h1234_5678);
    u_ahb.write(REG_ROOT_INDEX, 32'hFFFF_FFFF);
    wait_configured();
    u_ahb.expect_read(REG_NODE_BASE, 32'hFFFF_FFC0);
    u_ahb.expect_read(REG_LEAF_BASE, 32'h1234_5640);
    u_ahb.expect_read(REG_ROOT_INDEX, 32'h00FF_FFFF);

    // ERROR responses change nothing
    u_ahb.write(REG_ID, 32'h0, 1'b1);
    u_ahb.write(REG_STATUS, 32'h1, 1'b1);
    u_ahb.write(REG_CONFIG, 32'hFFFF_FFFF, 1'b1);
    u_ahb.write(REG_CONFIG, 32'h0, 1'b1);
    u_ahb.write(12'h018, 32'h1, 1'b1);
    u_ahb.write(12'h01C, 32'h1, 1'b1);
    u_ahb.write(12'h800, 32'h1, 1'b1);
    u_ahb.write(12'h006, 32'h1, 1'b1);
    u_ahb.write(REG_NODE_BASE, 32'h0000_0000, 1'b1, 3'd0);
    u_ahb.write(REG_NODE_BASE, 32'h0000_0000, 1'b1, 3'd1);
    u_ahb.write(REG_NODE_BASE, 32'h0000_0000, 1'b1, 3'd3);
    u_ahb.read(12'h018, data, 1'b1);
    u_ahb.read(12'h01C, data, 1'b1);
    u_ahb.read(12'h034, data, 1'b1);
    u_ahb.read(12'h016, data, 1'b1);
    u_ahb.read(12'hFFC, data, 1'b1);
    u_ahb.read(REG_ID, data, 1'b1, 3'd0);
    u_ahb.read(REG_ID, data, 1'b1, 3'd1);
    u_ahb.read(REG_CONFIG, data, 1'b1, 3'd0);
    u_ahb.read(REG_CONFIG, data, 1'b1, 3'd1);
    u_ahb.expect_read(REG_ID, BLOCK_ID);
    u_ahb.expect_read(REG_STATUS, 32'h0);
    u_ahb.expect_read(REG_NODE_BASE, 32'hFFFF_FFC0);
    read_config("after the transfers that ended with ERROR");

    // a CONFIG read right behind a write to CONFIG
    u_ahb.post(1'b1, 2'b10, 1'b1, REG_CONFIG, 3'd2, 32'hFFFF_FFFF, tickets[0]);
    u_ahb.post(1'b1, 2'b10, 1'b0, REG_CONFIG, 3'd2, 32'h0, tickets[1]);
    u_ahb.collect(tickets[0], resp, data, waits);
    if (!resp) begin
      fail("write to CONFIG gave OKAY");
    end
    u_ahb.collect(tickets[1], resp, data, waits);
    if (resp || waits != 0) begin
      fail($sformatf("CONFIG read right after a write to it gave %0s with %0d wait states, expected OKAY and none",
                     resp ? "ERROR" : "OKAY", waits));
    end
    check_config(data, "right after a write to it");

    // IDLE, BUSY and unselected transfers are not transfers
    u_ahb.post(1'b1, 2'b00, 1'b1, REG_NODE_BASE, 3'd2, 32'h0, tickets[0]);
    u_ahb.post(1'b1, 2'b01, 1'b1, REG_NODE_BASE, 3'd2, 32'h0, tickets[1]);
    u_ahb.post(1'b0, 2'b10, 1'b1, REG_NODE_BASE, 3'd2, 32'h0, tickets[2]);
    for (int index = 0; index < 3; index++) begin
      u_ahb.collect(tickets[index], resp, data, waits);
      if (resp || waits != 0) begin
        fail("a transfer that was not started got ERROR or wait states");
      end
    end
    u_ahb.expect_read(REG_NODE_BASE, 32'hFFFF_FFC0);
    u_ahb.expect_read(REG_STATUS, 32'h0);

    // back-to-back writes: PENDING and wait states, applied in order
    u_ahb.post(1'b1, 2'b10, 1'b1, REG_NODE_BASE, 3'd2, 32'h0A00_0000, tickets[0]);
    u_ahb.post(1'b1, 2'b10, 1'b0, REG_STATUS, 3'd2, 32'h0, tickets[1]);
    u_ahb.post(1'b1, 2'b10, 1'b1, REG_NODE_BASE, 3'd2, 32'h0B00_0000, tickets[2]);
    u_ahb.post(1'b1, 2'b10, 1'b1, REG_LEAF_BASE, 3'd2, 32'h0C00_0000, tickets[3]);
    u_ahb.collect(tickets[0], resp, data, waits);
    u_ahb.collect(tickets[1], resp, data, waits);
    if (resp || data !== 32'h1 || waits != 0) begin
      fail($sformatf("STATUS read just after a write gave %08h with %0d wait states, expected PENDING and none",
                     data, waits));
    end
    u_ahb.collect(tickets[2], resp, data, waits);
    if (resp || waits == 0) begin
      fail("a write while PENDING was high took no wait state");
    end
    u_ahb.collect(tickets[3], resp, data, waits);
    if (resp || waits == 0) begin
      fail("the third write in a row took no wait state");
    end
    wait_configured();
    u_ahb.expect_read(REG_NODE_BASE, 32'h0B00_0000);
    u_ahb.expect_read(REG_LEAF_BASE, 32'h0C00_0000);

    // the applied copy is what rays use
    load_scene("general");
    u_ahb.write(REG_ROOT_INDEX, {8'b0, root_index});
    wait_configured();
    node_base = 32'h0B00_0000;
    leaf_base = 32'h0C00_0000;
    expect_root_fetch = 1'b1;
    set_traffic(0);
    send_rays(0, 24);
    drain(50000);
    check_all_done(0, 24);

    held_after_idle(24 + LANES * 64);

    // a full unit with the completion port closed, then opened
    for (int lane = 0; lane < 4; lane++) begin
      order_count[lane] = 0;
      order_wrapped[lane] = 1'b0;
    end
    u_results.ready_percent = 0;
    send_rays(24, LANES * 64);
    while (accepted < 24 + LANES * 64 || cycle - last_activity < 400) begin
      @(posedge core_clk);
    end
    check_order = 1'b1;
    u_results.ready_percent = 100;
    drain(50000);
    check_order = 1'b0;
    check_all_done(24, LANES * 64);
    for (int lane = 0; lane < LANES; lane++) begin
      if (order_count[lane] != 64) begin
        fail($sformatf("lane %0d gave %0d results in the ordered phase, not 64", lane, order_count[lane]));
      end
    end

    late_row_order(24 + LANES * 64 + 300);
  endtask

  task automatic send_on(input int index, input int id);
    u_rays.force_id = id;
    send_rays(index, 1);
    while (ray_state[index] == RAY_NEW) begin
      @(posedge core_clk);
    end
  endtask

  // With row 47 the last one taken, the completion pick starts at row 48.
  // Rows 48 to 63 and then row 45 finish with the completion port closed.
  // The first few of them may be picked before row 45 finishes, in any
  // order, and round robin then takes the rest above the last one picked
  // before wrapping to row 45, so every row after row 45 is lower than the
  // row before it.
  task automatic late_row_order(input int first);
    int next;
    next = first;
    for (int lane = 0; lane < LANES; lane++) begin
      send_on(next, lane * 64 + 47);
      next++;
    end
    while (cycle - last_activity < 400 || in_flight() > 0) begin
      @(posedge core_clk);
    end

    // rows above the start, then one below it
    for (int lane = 0; lane < 4; lane++) begin
      late_count[lane] = 0;
    end
    u_results.ready_percent = 0;
    for (int row = 48; row < 64; row++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        send_on(next, lane * 64 + row);
        next++;
      end
    end
    while (cycle - last_activity < 400) begin
      @(posedge core_clk);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      send_on(next, lane * 64 + 45);
      next++;
    end
    while (cycle - last_activity < 400) begin
      @(posedge core_clk);
    end

    watch_late = 1'b1;
    u_results.ready_percent = 100;
    drain(50000);
    watch_late = 1'b0;
    check_all_done(first, next - first);
    for (int lane = 0; lane < LANES; lane++) begin
      if (!late_wrapped(lane)) begin
        fail($sformatf("lane %0d: row 45, behind the completion pick, came as result %0d of %0d", lane,
                       late_position(lane), late_count[lane]));
      end
    end
  endtask

  function automatic logic late_wrapped(input int lane);
    int position;
    position = late_position(lane);
    if (late_count[lane] != 17 || position < 2) begin
      return 1'b0;
    end
    for (int count = position; count < late_count[lane]; count++) begin
      if (late_rows[lane][count] > late_rows[lane][position - 2]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int late_position(input int lane);
    for (int count = 0; count < late_count[lane]; count++) begin
      if (late_rows[lane][count] == 45) begin
        return count + 1;
      end
    end
    return 0;
  endfunction

  // A ray on an id in flight, taken when the input register last held a ray
  // that has finished: the earlier ray waits at a closed leaf port, and the
  // reused id must wait for its result. The reused ray comes one cycle later
  // in each of eight rounds, so that it meets every cycle of the frame pair.
  task automatic held_after_idle(input int first);
    int next;
    int waiting;
    int quick;
    int reused;
    next = first;
    for (int round = 0; round < 8; round++) begin
      waiting = -1;
      quick = -1;
      for (int index = next; index < ray_total && (waiting < 0 || quick < 0); index++) begin
        if (waiting < 0 && expected[index][63:48] != 0) begin
          waiting = index;
        end else if (quick < 0 && expected[index][63:48] == 0) begin
          quick = index;
        end
      end
      reused = (waiting > quick ? waiting : quick) + 1;
      next = reused + 1;

      u_triangles.ready_percent = 0;
      u_rays.force_id = 8 + 2 * round;
      send_rays(waiting, 1);
      while (ray_state[waiting] == RAY_NEW) begin
        @(posedge core_clk);
      end
      u_rays.force_id = 9 + 2 * round;
      send_rays(quick, 1);
      while (ray_state[quick] != RAY_DONE) begin
        @(posedge core_clk);
      end
      core_cycles(20 + round);
      if (ray_state[waiting] != RAY_FLYING) begin
        fail("testbench: the ray at the leaf did not wait");
      end
      u_rays.force_id = 8 + 2 * round;
      send_rays(reused, 1);
      core_cycles(100);
      u_triangles.ready_percent = 100;
      drain(20000);
      if (ray_state[waiting] != RAY_DONE || ray_state[reused] != RAY_DONE) begin
        fail("a ray on a reused id or its predecessor did not finish");
      end
    end
  endtask

  task automatic run_bist(input logic [11:0] expected_fail);
    logic [28:0] status;
    logic [63:0] captured;
    logic [3:0]  codes [4];
    codes[0] = IR_BYPASS;
    codes[1] = IR_EXTEST;
    codes[2] = IR_SAMPLE;
    codes[3] = 4'b0111;

    release_test_reset();
    tap_check_idcode();
    u_tap.go_idle();
    tap_check_idcode();

    // bypass: one bit that captures 0
    for (int index = 0; index < 4; index++) begin
      u_tap.instruction(codes[index]);
      u_tap.shift_dr(64'h0000_0000_0000_00B5, 9, captured);
      if (captured[8:0] !== 9'h16A) begin
        fail($sformatf("instruction %b: bypass shifted out %03h, expected 16a", codes[index], captured[8:0]));
      end
    end
    u_tap.instruction(IR_IDCODE);
    tap_check_idcode();

    // pauses in both scans, and a capture with no shift
    u_tap.scan(1'b1, {60'b0, IR_IDCODE}, 4, 1, captured);
    if (captured[3:0] !== 4'b0101) begin
      fail($sformatf("paused instruction scan captured %b", captured[3:0]));
    end
    u_tap.scan(1'b0, 64'h0, 32, 12, captured);
    if (captured[31:0] !== IDCODE) begin
      fail($sformatf("paused IDCODE scan reads %08h", captured[31:0]));
    end
    u_tap.scan(1'b0, 64'h0, 0, -1, captured);
    tap_check_idcode();

    // an instruction scan with no shift updates the captured 0101, an unused code
    u_tap.scan(1'b1, 64'h0, 0, -1, captured);
    u_tap.shift_dr(64'h0000_0000_0000_00B5, 9, captured);
    if (captured[8:0] !== 9'h16A) begin
      fail($sformatf("instruction 0101: bypass shifted out %03h, expected 16a", captured[8:0]));
    end
    u_tap.instruction(IR_IDCODE);

    bist_status(status);
    if (status[0] !== 1'b0) begin
      fail($sformatf("BIST_STATUS done is %b before any run", status[0]));
    end

    load_scene("general");
    configure(32'h0D00_0000, 32'h0E00_0000, root_index);
    set_traffic(0);
    if (expected_fail == 0) begin
      send_rays(0, 32);
      drain(50000);
    end

    // clearing the start bit stops a run and gives the memories back
    if (expected_fail == 0) begin
      bist_request(1'b1);
      expect_drain_after_request();
      core_cycles(500);
      bist_request(1'b0);
      send_rays(32, 16);
      drain(50000);
      check_all_done(32, 16);
    end

    bist_request(1'b1);
    expect_drain_after_request();
    bist_wait(status);
    bist_check(status, expected_fail);
    if (expected_fail == 0) begin
      $display("FIGURE bist_cycles %0d", status[28:13]);
    end
    u_tap.instruction(IR_BIST_CTRL);
    u_tap.shift_dr(64'h1, 1, captured);
    if (captured[0] !== 1'b1) begin
      fail("BIST_CTRL does not capture the start bit");
    end
    bist_status(status);
    bist_check(status, expected_fail);

    // a failing memory's bits survive a core reset just before a capture
    if (expected_fail != 0) begin
      status_after_core_reset(status, 15.0);
    end

    bist_request(1'b0);

    // a faulty memory would corrupt later rays
    if (expected_fail == 0) begin
      send_rays(48, 32);
      drain(50000);
      check_all_done(48, 32);
    end
  endtask

  task automatic run_bist_busy();
    logic [28:0] status;
    load_scene("general");
    configure(32'h0F00_0000, 32'h1100_0000, root_index);
    u_l1.seed(seed);
    u_triangles.seed(seed + 1);
    u_results.seed(seed + 2);
    u_rays.seed(seed + 3);
    set_traffic(1);
    u_rays.gap_percent = 0;
    release_test_reset();
    send_rays(0, ray_total);
    core_cycles(700);
    if (!ray_valid) begin
      fail("no ray on the port when BIST was requested");
    end
    bist_request(1'b1);
    expect_drain_after_request();
    bist_wait(status);
    bist_check(status, 12'h0);
    if (!ray_valid) begin
      fail("ray_valid fell while BIST ran");
    end
    bist_request(1'b0);
    drain(200000);
    check_all_done(0, ray_total);

    // rays taken around later start requests, on an otherwise idle unit
    load_scene("general");
    set_traffic(0);
    held_through_request(next_hit(0));
    request_sweep(next_hit(100));
  endtask

  function automatic int next_hit(input int from);
    for (int index = from; index < ray_total; index++) begin
      if (expected[index][32]) begin
        return index;
      end
    end
    return -1;
  endfunction

  // A ray on the id of a finished ray whose result the cluster holds back
  // waits in the input register while the start bit is set. The result is
  // taken once the controller waits for idle, and the waiting ray must finish
  // with its own result before the March.
  task automatic held_through_request(input int finished);
    int          waiting;
    int          id;
    logic [28:0] status;
    waiting = next_hit(finished + 1);
    id = 2 * 64 + 11;
    u_results.ready_percent = 0;
    send_on(finished, id);
    while (!(result_valid && result_id == 8'(id))) begin
      @(posedge core_clk);
    end
    send_on(waiting, id);
    core_cycles(90);
    if (held_id != id) begin
      fail("testbench: the second ray on the id did not wait");
    end
    bist_request(1'b1);
    fork
      expect_drain_after_request();
    join_none
    core_cycles(11);
    u_results.ready_percent = 100;
    bist_wait(status);
    if (in_flight() > 0) begin
      fail($sformatf("BIST done with %0d rays in flight, after a ray waited behind id %02h at the start request",
                     in_flight(), id));
    end
    bist_check(status, 12'h0);
    bist_request(1'b0);
    drain(20000);
    if (ray_state[finished] != RAY_DONE || ray_state[waiting] != RAY_DONE) begin
      fail($sformatf("rays %0d and %0d on id %02h did not both finish", finished, waiting, id));
    end
  endtask

  // One ray offered to an idle unit from each core cycle of a sweep around the
  // falling tck edge that sets the start bit. A ray taken must finish with its
  // own result, and a ray refused waits until the start bit is cleared.
  task automatic request_sweep(input int first);
    int          index;
    int          first_taken;
    int          last_taken;
    realtime     update;
    realtime     target;
    logic [63:0] captured;
    index = first;
    first_taken = 99;
    last_taken = -99;
    u_tap.instruction(IR_BIST_CTRL);
    for (int offset = -16; offset <= 7; offset++) begin
      // the scan's first step is on the next falling edge, its update on the sixth
      @(negedge tck);
      #1.0;
      update = $realtime + 119.0;
      target = update + offset * core_period;
      fork
        u_tap.shift_dr(64'h1, 1, captured);
        begin
          @(posedge core_clk);
          while ($realtime + core_period < target) begin
            @(posedge core_clk);
          end
          #(core_period * 0.25);
          send_rays(index, 1);
        end
      join
      if (u_tap.update_time < update - 0.5 || u_tap.update_time > update + 0.5) begin
        fail($sformatf("testbench: start bit updated at %0.1f ns, expected %0.1f ns", u_tap.update_time, update));
      end
      expect_drain_after_request();
      core_cycles(200);
      if (ray_state[index] != RAY_NEW) begin
        first_taken = offset < first_taken ? offset : first_taken;
        last_taken = offset;
      end
      bist_request(1'b0);
      drain(20000);
      if (ray_state[index] != RAY_DONE) begin
        fail($sformatf("ray %0d offered %0d cycles from the start request did not finish", index, offset));
      end
      index = next_hit(index + 1);
    end
    $display("%t rays offered from core cycle %0d to %0d around the start request were taken before it was cleared",
             $realtime, first_taken, last_taken);
  endtask

  // main

  initial begin
    realtime     limit;
    int          fail_bit;
    logic [11:0] fail_mask;

    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("cases=%s", cases));
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    $display("%t run %s, seed %0d, core_clk %0.3f ns, cases from %s", $realtime, test, seed, core_period, cases);

    // global watchdog
    limit = 200_000;
    fork
      begin
        #(limit);
        fail($sformatf("run %s did not end within %0.0f ns", test, limit));
        finish_bench();
      end
    join_none

    // resets fall after time zero, so that asynchronous resets see an edge
    #0.01;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    trst_n = 1'b0;
    core_cycles(5);
    #0.3;
    fabric_rst_n = 1'b1;
    #0.4;
    core_rst_n = 1'b1;
    core_cycles(30);

    case (test)
      "workload":     run_workload();
      "random":       run_random();
      "starve":       run_starve();
      "core_reset":   run_core_reset();
      "fabric_reset": run_fabric_reset();
      "tap_reset":    run_tap_reset();
      "ahb":          run_ahb();
      "bist":         run_bist(12'h0);
      "bist_busy":    run_bist_busy();
      "bist_fault": begin
        fail_mask = '0;
        if ($value$plusargs("fail_bit=%d", fail_bit)) begin
          fail_mask = 12'(1) << fail_bit;
        end else if ($test$plusargs("fail_all")) begin
          fail_mask = 12'((1 << (3 * LANES)) - 1);
        end else if (!$value$plusargs("fail_mask=%h", fail_mask)) begin
          fail("bist_fault needs +fail_bit=N, +fail_mask=HEX or +fail_all with +ram_fault=NAME");
        end
        run_bist(fail_mask);
      end
      default: fail($sformatf("unknown run %s", test));
    endcase

    finish_bench();
  end

endmodule
