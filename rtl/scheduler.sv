module scheduler #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  bist_active,
  input  logic [LANES-1:0]      box_ready,
  input  logic [LANES-1:0]      leaf_ready,
  input  logic                  leaf_allowed,
  output logic                  issue_box,
  output logic                  issue_leaf,
  output logic [2:0]            leaf_reserve,
  output logic [LANES-1:0][3:0] lane_frame,
  output logic [1:0]            port_phase
);

  localparam int STARVE_FRAMES = 64;

  logic [3:0] frame;
  logic       decide;

  // frame counter and its copies, one per lane and one for the ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame <= '0;
      lane_frame <= '0;
      port_phase <= '0;
    end else begin
      frame <= frame + 4'd1;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_frame[lane] <= frame + 4'd1;
      end
      port_phase <= frame[1:0] + 2'd1;
    end
  end

  assign decide = (frame[1:0] == 2'd0) && !bist_active;

  // lanes holding each type
  logic [2:0] box_lanes;
  logic [2:0] leaf_lanes;

  always_comb begin
    box_lanes = '0;
    leaf_lanes = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      box_lanes = box_lanes + 3'(box_ready[lane]);
      leaf_lanes = leaf_lanes + 3'(leaf_ready[lane]);
    end
  end

  // starvation
  logic [6:0] box_wait;
  logic [6:0] leaf_wait;
  logic       box_starving;
  logic       leaf_starving;

  assign box_starving = box_wait == 7'(STARVE_FRAMES);
  assign leaf_starving = leaf_wait == 7'(STARVE_FRAMES);

  // The warp type is chosen in cycle 3, once for a leaf warp allowed and
  // once for one barred, and taken in cycle 0 with that cycle's
  // leaf_allowed, so that the lanes get it almost straight from flip-flops.
  // The ready flags and the waits do not change between the two cycles.
  logic       prepare;
  logic       box_if_allowed;
  logic       leaf_if_allowed;
  logic       box_if_barred;
  logic [2:0] reserve_lanes;

  assign prepare = frame[1:0] == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      box_if_allowed <= 1'b0;
      leaf_if_allowed <= 1'b0;
      box_if_barred <= 1'b0;
      reserve_lanes <= '0;
    end else if (prepare) begin
      box_if_allowed <= 1'b0;
      leaf_if_allowed <= 1'b0;
      if (leaf_starving && leaf_lanes != 3'd0) begin
        leaf_if_allowed <= 1'b1;
      end else if (box_starving && box_lanes != 3'd0) begin
        box_if_allowed <= 1'b1;
      end else if (leaf_lanes > box_lanes) begin
        leaf_if_allowed <= 1'b1;
      end else if (box_lanes != 3'd0) begin
        box_if_allowed <= 1'b1;
      end else if (leaf_lanes != 3'd0) begin
        leaf_if_allowed <= 1'b1;
      end
      box_if_barred <= box_lanes != 3'd0;
      reserve_lanes <= leaf_lanes;
    end
  end

  assign issue_box = decide && (leaf_allowed ? box_if_allowed : box_if_barred);
  assign issue_leaf = decide && leaf_allowed && leaf_if_allowed;
  assign leaf_reserve = issue_leaf ? reserve_lanes : 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      box_wait <= '0;
      leaf_wait <= '0;
    end else if (decide) begin
      if (box_lanes == 3'd0 || issue_box) begin
        box_wait <= '0;
      end else if (!box_starving) begin
        box_wait <= box_wait + 7'd1;
      end
      if (leaf_lanes == 3'd0 || issue_leaf) begin
        leaf_wait <= '0;
      end else if (!leaf_starving) begin
        leaf_wait <= leaf_wait + 7'd1;
      end
    end
  end

  // one type is passed over only while the other is issued
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(box_starving && leaf_starving));
    end
  end

endmodule
