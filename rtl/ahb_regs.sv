module ahb_regs #(
  parameter int LANES = 3,
  parameter int CREDITS = 8
) (
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        hsel,
  input  logic [11:0] haddr,
  // BUSY is served as IDLE
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  // burst and protection attributes are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,
  output logic [31:6] cfg_node_base,
  output logic [31:6] cfg_leaf_base,
  output logic [23:0] cfg_root_index,
  output logic        cfg_valid
);

  localparam logic [31:0] BLOCK_ID = 32'h5254_5502;

  // lane count, response credits after reset and memory count, a byte each
  localparam logic [31:0] CONFIG = {8'd0, 8'(3 * LANES), 8'(CREDITS), 8'(LANES)};

  localparam logic [2:0] SEL_ID = 3'd0;
  localparam logic [2:0] SEL_NODE_BASE = 3'd1;
  localparam logic [2:0] SEL_LEAF_BASE = 3'd2;
  localparam logic [2:0] SEL_ROOT_INDEX = 3'd3;
  localparam logic [2:0] SEL_STATUS = 3'd4;
  localparam logic [2:0] SEL_CONFIG = 3'd5;

  // fabric reset
  logic fabric_reset_n;

  reset_sync u_reset_sync (
    .clk       (fabric_clk),
    .rst_in_n  (fabric_rst_n),
    .test_mode (test_mode),
    .rst_out_n (fabric_reset_n)
  );

  // core state seen from the fabric
  logic core_up;
  logic core_up_fabric;
  logic core_valid_fabric;
  logic acknowledge;
  logic acknowledge_fabric;
  logic reload_fabric;

  sync_2ff u_core_up_sync (
    .clk (fabric_clk),
    .d   (core_up),
    .q   (core_up_fabric)
  );

  sync_2ff u_core_valid_sync (
    .clk (fabric_clk),
    .d   (cfg_valid),
    .q   (core_valid_fabric)
  );

  sync_2ff u_acknowledge_sync (
    .clk (fabric_clk),
    .d   (acknowledge),
    .q   (acknowledge_fabric)
  );

  assign reload_fabric = core_up_fabric & ~core_valid_fabric;

  // address phase decode
  logic       start;
  logic [2:0] select;
  logic       in_map;
  logic       writable;
  logic       legal;

  assign start = hsel & hready & htrans[1];
  assign select = haddr[4:2];
  assign in_map = (haddr[11:5] == 7'd0) & (haddr[1:0] == 2'd0) & (select <= SEL_CONFIG);
  assign writable = (select == SEL_NODE_BASE) | (select == SEL_LEAF_BASE) | (select == SEL_ROOT_INDEX);
  assign legal = (hsize == 3'd2) & in_map & (~hwrite | writable);

  // data phase state
  logic       phase_valid;
  logic       phase_write;
  logic       phase_error;
  logic [2:0] phase_select;
  logic       ready_q;
  logic       error_q;
  logic       request;
  logic       busy;
  logic       complete;
  logic       commit;
  logic       reload_send;

  assign busy = request | acknowledge_fabric | reload_fabric;
  assign complete = phase_valid & ready_q;
  assign commit = complete & phase_write & ~phase_error & fabric_reset_n;
  assign reload_send = fabric_reset_n & reload_fabric & ~request & ~acknowledge_fabric & ~commit;

  logic next_new;
  logic next_valid;
  logic next_write;
  logic next_error;
  logic ready_d;
  logic error_d;

  assign next_new = start & (~phase_valid | ready_q);
  assign next_valid = next_new | (phase_valid & ~ready_q);
  assign next_write = next_new ? hwrite : phase_write;
  assign next_error = next_new ? ~legal : phase_error;

  // hreadyout and hresp for the cycle after this edge
  always_comb begin
    if (!next_valid) begin
      ready_d = 1'b1;
      error_d = 1'b0;
    end else if (!fabric_reset_n) begin
      ready_d = 1'b0;
      error_d = 1'b0;
    end else if (next_error) begin
      ready_d = error_q & ~ready_q;
      error_d = 1'b1;
    end else if (!next_write) begin
      ready_d = 1'b1;
      error_d = 1'b0;
    end else begin
      ready_d = ~(busy | commit);
      error_d = 1'b0;
    end
  end

  // These registers take the pin's reset, not the synchronized one, asserted at
  // once so that hreadyout is high while the pin is low, and released with the
  // pin, so that a transfer in the first cycles after the release is held and
  // then served.
  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      phase_valid <= 1'b0;
      ready_q <= 1'b1;
      error_q <= 1'b0;
    end else begin
      phase_valid <= next_valid;
      ready_q <= ready_d;
      error_q <= error_d;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (next_new) begin
      phase_write <= hwrite;
      phase_error <= ~legal;
      phase_select <= select;
    end
  end

  assign hreadyout = ready_q;
  assign hresp = error_q;

  // registers
  logic [31:6] node_base;
  logic [31:6] leaf_base;
  logic [23:0] root_index;
  logic [1:0]  reload_next;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_reset_n) begin
      node_base <= '0;
      leaf_base <= '0;
      root_index <= '0;
      reload_next <= SEL_NODE_BASE[1:0];
    end else begin
      if (commit && phase_select == SEL_NODE_BASE) begin
        node_base <= hwdata[31:6];
      end
      if (commit && phase_select == SEL_LEAF_BASE) begin
        leaf_base <= hwdata[31:6];
      end
      if (commit && phase_select == SEL_ROOT_INDEX) begin
        root_index <= hwdata[23:0];
      end
      if (reload_send) begin
        reload_next <= (reload_next == SEL_ROOT_INDEX[1:0]) ? SEL_NODE_BASE[1:0] : reload_next + 2'd1;
      end
    end
  end

  // read data
  logic        read_phase;
  logic [31:0] read_word;

  assign read_phase = phase_valid & ~phase_write & ~phase_error;

  always_comb begin
    case (phase_select)
      SEL_ID:         read_word = BLOCK_ID;
      SEL_NODE_BASE:  read_word = {node_base, 6'd0};
      SEL_LEAF_BASE:  read_word = {leaf_base, 6'd0};
      SEL_ROOT_INDEX: read_word = {8'd0, root_index};
      SEL_STATUS:     read_word = {31'd0, busy};
      SEL_CONFIG:     read_word = CONFIG;
      default:        read_word = 32'd0;
    endcase
  end

  assign hrdata = read_phase ? read_word : 32'd0;

  // handshake to the core
  logic [1:0]  send_select;
  logic [25:0] send_value;
  logic [25:0] write_value;
  logic [25:0] reload_value;

  assign write_value = (phase_select == SEL_ROOT_INDEX) ? {2'd0, hwdata[23:0]} : hwdata[31:6];

  always_comb begin
    case (reload_next)
      SEL_NODE_BASE[1:0]: reload_value = node_base;
      SEL_LEAF_BASE[1:0]: reload_value = leaf_base;
      default:            reload_value = {2'd0, root_index};
    endcase
  end

  // Loaded only with a rising request and never reset, so that a fabric reset
  // during a handshake still delivers the accepted value.
  always_ff @(posedge fabric_clk) begin
    if (commit) begin
      send_select <= phase_select[1:0];
      send_value <= write_value;
    end else if (reload_send) begin
      send_select <= reload_next;
      send_value <= reload_value;
    end
  end

  // The request survives a fabric reset and is dropped only while the core is
  // in reset, because the core then reloads every register after its release.
  always_ff @(posedge fabric_clk) begin
    if (!core_up_fabric) begin
      request <= 1'b0;
    end else if (commit | reload_send) begin
      request <= 1'b1;
    end else if (acknowledge_fabric) begin
      request <= 1'b0;
    end
  end

  // core side
  logic request_core;
  logic apply;
  logic [2:0] arrived;

  sync_2ff u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_core)
  );

  assign apply = request_core & ~acknowledge;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_up <= 1'b0;
      acknowledge <= 1'b0;
      arrived <= '0;
      cfg_valid <= 1'b0;
      cfg_node_base <= '0;
      cfg_leaf_base <= '0;
      cfg_root_index <= '0;
    end else begin
      core_up <= 1'b1;
      acknowledge <= request_core;
      cfg_valid <= &arrived;
      if (apply && send_select == SEL_NODE_BASE[1:0]) begin
        cfg_node_base <= send_value;
        arrived[0] <= 1'b1;
      end
      if (apply && send_select == SEL_LEAF_BASE[1:0]) begin
        cfg_leaf_base <= send_value;
        arrived[1] <= 1'b1;
      end
      if (apply && send_select == SEL_ROOT_INDEX[1:0]) begin
        cfg_root_index <= send_value[23:0];
        arrived[2] <= 1'b1;
      end
    end
  end

endmodule
