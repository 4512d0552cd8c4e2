`ifndef RTU_LANES
`define RTU_LANES 3
`endif

module rtu #(
  parameter int LANES = `RTU_LANES
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic         tck,
  input  logic         trst_n,
  input  logic         ray_valid,
  output logic         ray_ready,
  input  logic [7:0]   ray_id,
  input  logic [255:0] ray_data,
  output logic         result_valid,
  input  logic         result_ready,
  output logic [7:0]   result_id,
  output logic [31:0]  result_t,
  output logic         result_hit,
  output logic         result_overflow,
  output logic         node_req_valid,
  input  logic         node_req_ready,
  output logic [31:0]  node_req_addr,
  output logic [6:0]   node_req_tag,
  input  logic         node_rsp_valid,
  input  logic [6:0]   node_rsp_tag,
  input  logic [511:0] node_rsp_data,
  output logic         node_rsp_credit,
  output logic         leaf_req_valid,
  input  logic         leaf_req_ready,
  output logic [7:0]   leaf_req_id,
  output logic [31:0]  leaf_req_addr,
  output logic [3:0]   leaf_req_count,
  output logic [255:0] leaf_req_ray,
  input  logic         leaf_rsp_valid,
  output logic         leaf_rsp_ready,
  input  logic [7:0]   leaf_rsp_id,
  input  logic         leaf_rsp_hit,
  input  logic [31:0]  leaf_rsp_t,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  // the chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [23:0]  scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  assign scan_out = '0;

  // core reset
  logic rst_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  // configuration
  logic [31:6] cfg_node_base;
  logic [31:6] cfg_leaf_base;
  logic [23:0] cfg_root_index;
  logic        cfg_valid;

  // eight pool entries carry one response a cycle over the credit loop, and
  // four lanes add two for a lane that receives two responses in one frame
  localparam int POOL_ENTRIES = (LANES > 3) ? 10 : 8;

  ahb_regs #(
    .LANES   (LANES),
    .CREDITS (POOL_ENTRIES)
  ) u_ahb_regs (
    .fabric_clk     (fabric_clk),
    .fabric_rst_n   (fabric_rst_n),
    .core_clk       (core_clk),
    .core_rst_n     (rst_n),
    .test_mode      (test_mode),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hburst         (hburst),
    .hprot          (hprot),
    .hwdata         (hwdata),
    .hready         (hready),
    .hreadyout      (hreadyout),
    .hrdata         (hrdata),
    .hresp          (hresp),
    .cfg_node_base  (cfg_node_base),
    .cfg_leaf_base  (cfg_leaf_base),
    .cfg_root_index (cfg_root_index),
    .cfg_valid      (cfg_valid)
  );

  // test access port and memory BIST
  logic                 bist_start;
  logic                 bist_done;
  logic [11:0]          bist_fail;
  logic [15:0]          bist_cycles;
  logic                 core_idle;
  logic                 drain;
  logic                 bist_active;
  logic                 bist_ce;
  logic                 bist_we;
  logic [5:0]           bist_addr;
  logic                 bist_value;
  logic                 bist_checker;
  logic                 bist_clear;
  logic [3*LANES-1:0]   bank_fail;

  tap #(
    .LANES (LANES)
  ) u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .bist_start  (bist_start),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .bist_cycles (bist_cycles)
  );

  bist #(
    .LANES (LANES)
  ) u_bist (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .bist_start   (bist_start),
    .core_idle    (core_idle),
    .drain        (drain),
    .bist_active  (bist_active),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_value   (bist_value),
    .bist_checker (bist_checker),
    .bist_clear   (bist_clear),
    .bank_fail    (bank_fail),
    .done         (bist_done),
    .fail         (bist_fail),
    .cycles       (bist_cycles)
  );

  // scheduler
  logic [LANES-1:0]      box_ready;
  logic [LANES-1:0]      leaf_ready;
  logic                  leaf_allowed;
  logic                  issue_box;
  logic                  issue_leaf;
  logic [2:0]            leaf_reserve;
  logic [LANES-1:0][3:0] lane_frame;
  logic [1:0]            port_phase;

  scheduler #(
    .LANES (LANES)
  ) u_scheduler (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .bist_active  (bist_active),
    .box_ready    (box_ready),
    .leaf_ready   (leaf_ready),
    .leaf_allowed (leaf_allowed),
    .issue_box    (issue_box),
    .issue_leaf   (issue_leaf),
    .leaf_reserve (leaf_reserve),
    .lane_frame   (lane_frame),
    .port_phase   (port_phase)
  );

  // ray input
  logic         new_valid;
  logic [7:0]   new_id;
  logic [255:0] new_ray;
  logic [LANES-1:0] new_write;
  logic         ray_idle;

  ray_port #(
    .LANES (LANES)
  ) u_ray_port (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .cfg_valid (cfg_valid),
    .drain     (drain),
    .ray_valid (ray_valid),
    .ray_ready (ray_ready),
    .ray_id    (ray_id),
    .ray_data  (ray_data),
    .new_valid (new_valid),
    .new_id    (new_id),
    .new_ray   (new_ray),
    .new_write (new_write),
    .idle      (ray_idle)
  );

  // lanes
  logic [LANES-1:0]        request_valid;
  logic [LANES-1:0][23:0]  request_index;
  logic [LANES-1:0][4:0]   request_slot;
  logic [LANES-1:0]        request_take;
  logic [LANES-1:0]        fill_valid;
  logic [LANES-1:0][4:0]   fill_slot;
  logic [LANES-1:0][255:0] fill_data;
  logic [LANES-1:0]        leaf_valid;
  logic [LANES-1:0][5:0]   leaf_row;
  logic [LANES-1:0][31:6]  leaf_addr;
  logic [LANES-1:0][3:0]   leaf_count;
  logic [LANES-1:0][255:0] leaf_ray;
  logic [LANES-1:0]        leaf_take;
  logic [LANES-1:0]        return_valid;
  logic [LANES-1:0][5:0]   return_row;
  logic [LANES-1:0]        return_hit;
  logic [LANES-1:0][31:0]  return_t;
  logic [LANES-1:0]        return_take;
  logic [LANES-1:0]        done_free;
  logic [LANES-1:0]        done_valid;
  logic [LANES-1:0][5:0]   done_row;
  logic [LANES-1:0][31:0]  done_t;
  logic [LANES-1:0]        done_hit;
  logic [LANES-1:0]        done_overflow;
  logic [LANES-1:0]        taken_valid;
  logic [5:0]              taken_row;
  logic [LANES-1:0]        lane_idle;

  for (genvar index = 0; index < LANES; index++) begin : g_lane
    lane #(
      .LANE (index)
    ) u_lane (
      .clk             (core_clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .frame           (lane_frame[index]),
      .cfg_root_index  (cfg_root_index),
      .cfg_leaf_base   (cfg_leaf_base),
      .box_ready       (box_ready[index]),
      .leaf_ready      (leaf_ready[index]),
      .issue_box       (issue_box),
      .issue_leaf      (issue_leaf),
      .new_valid       (new_valid),
      .new_id          (new_id),
      .new_ray         (new_ray),
      .new_write       (new_write[index]),
      .request_valid   (request_valid[index]),
      .request_index   (request_index[index]),
      .request_slot    (request_slot[index]),
      .request_take    (request_take[index]),
      .fill_valid      (fill_valid[index]),
      .fill_slot       (fill_slot[index]),
      .fill_data       (fill_data[index]),
      .leaf_valid      (leaf_valid[index]),
      .leaf_row        (leaf_row[index]),
      .leaf_addr       (leaf_addr[index]),
      .leaf_count      (leaf_count[index]),
      .leaf_ray        (leaf_ray[index]),
      .leaf_take       (leaf_take[index]),
      .return_valid    (return_valid[index]),
      .return_row      (return_row[index]),
      .return_hit      (return_hit[index]),
      .return_t        (return_t[index]),
      .return_take     (return_take[index]),
      .result_free     (done_free[index]),
      .result_valid    (done_valid[index]),
      .result_row      (done_row[index]),
      .result_t        (done_t[index]),
      .result_hit      (done_hit[index]),
      .result_overflow (done_overflow[index]),
      .taken_valid     (taken_valid[index]),
      .taken_row       (taken_row),
      .idle            (lane_idle[index]),
      .bist_active     (bist_active),
      .bist_ce         (bist_ce),
      .bist_we         (bist_we),
      .bist_addr       (bist_addr),
      .bist_value      (bist_value),
      .bist_checker    (bist_checker),
      .bist_clear      (bist_clear),
      .bist_fail       (bank_fail[3 * index +: 3])
    );
  end

  // node requests and responses
  logic fetch_idle;

  node_fetch #(
    .LANES   (LANES),
    .ENTRIES (POOL_ENTRIES)
  ) u_node_fetch (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .phase           (port_phase),
    .request_valid   (request_valid),
    .cfg_node_base   (cfg_node_base),
    .request_index   (request_index),
    .request_slot    (request_slot),
    .request_take    (request_take),
    .node_req_valid  (node_req_valid),
    .node_req_ready  (node_req_ready),
    .node_req_addr   (node_req_addr),
    .node_req_tag    (node_req_tag),
    .node_rsp_valid  (node_rsp_valid),
    .node_rsp_tag    (node_rsp_tag),
    .node_rsp_data   (node_rsp_data),
    .node_rsp_credit (node_rsp_credit),
    .fill_valid      (fill_valid),
    .fill_slot       (fill_slot),
    .fill_data       (fill_data),
    .idle            (fetch_idle)
  );

  // leaf requests and returns
  logic leaf_idle;

  leaf_port #(
    .LANES (LANES)
  ) u_leaf_port (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .phase          (port_phase),
    .reserve        (leaf_reserve),
    .leaf_allowed   (leaf_allowed),
    .request_valid  (leaf_valid),
    .request_row    (leaf_row),
    .request_addr   (leaf_addr),
    .request_count  (leaf_count),
    .request_ray    (leaf_ray),
    .request_take   (leaf_take),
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
    .return_valid   (return_valid),
    .return_row     (return_row),
    .return_hit     (return_hit),
    .return_t       (return_t),
    .return_take    (return_take),
    .idle           (leaf_idle)
  );

  // completion
  logic result_idle;

  result_port #(
    .LANES (LANES)
  ) u_result_port (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .lane_valid      (done_valid),
    .lane_row        (done_row),
    .lane_t          (done_t),
    .lane_hit        (done_hit),
    .lane_overflow   (done_overflow),
    .lane_free       (done_free),
    .result_valid    (result_valid),
    .result_ready    (result_ready),
    .result_id       (result_id),
    .result_t        (result_t),
    .result_hit      (result_hit),
    .result_overflow (result_overflow),
    .taken_valid     (taken_valid),
    .taken_row       (taken_row),
    .idle            (result_idle)
  );

  // idle: no ray in flight and nothing held at any port
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      core_idle <= 1'b0;
    end else begin
      core_idle <= &lane_idle && ray_idle && fetch_idle && leaf_idle && result_idle;
    end
  end

endmodule
