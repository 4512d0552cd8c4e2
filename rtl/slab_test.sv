module slab_test (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [511:0] node,
  input  logic [255:0] ray,
  output logic         result_valid,
  output logic [1:0]   result_child,
  output logic         result_hit,
  output logic [31:0]  result_t_entry
);

  // set by the stages below, two for the offsets and four for each child
  localparam int SLAB_LATENCY = 6;

  // start history
  logic [SLAB_LATENCY + 2:1] started;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= '0;
    end else begin
      started <= {started[SLAB_LATENCY + 1:1], start};
    end
  end

  // Node and ray are read only in the start cycle and the three after it, so
  // whatever a later cycle needs is captured at the fourth.
  logic [47:0] late_bounds [2:3];
  logic [3:2]  late_valid;
  logic        inverse_negative [3];
  logic [7:0]  inverse_power [3];
  logic [10:0] inverse_fraction [3];
  logic        inverse_inexact [3];
  logic [31:0] early_t_min;
  logic [19:0] early_t_max;
  logic        early_ordered;
  logic [31:0] t_min;
  logic [19:0] t_max;
  logic        ordered;

  always_ff @(posedge clk) begin
    if (started[3]) begin
      late_bounds[2] <= node[303:256];
      late_bounds[3] <= node[351:304];
      late_valid[2] <= node[447];
      late_valid[3] <= node[479];
      for (int axis = 0; axis < 3; axis++) begin
        inverse_negative[axis] <= ray[96 + 32 * axis + 31];
        inverse_power[axis] <= ray[96 + 32 * axis + 23 +: 8] - 8'd127;
        inverse_fraction[axis] <= ray[96 + 32 * axis + 12 +: 11];
        inverse_inexact[axis] <= |ray[96 + 32 * axis +: 12];
      end
      early_t_min <= ray[223:192];
      early_t_max <= reduce(ray[255:224], 1'b0);
      early_ordered <= ordered_interval(ray[223:192], ray[255:224]);
    end
    if (started[4]) begin
      t_min <= early_t_min;
      t_max <= early_t_max;
      ordered <= early_ordered;
    end
  end

  // child entering the plane stage
  logic [1:0]  child;
  logic [47:0] bounds;
  logic        child_valid;

  assign child = {started[4] | started[5], started[3] | started[5]};

  always_comb begin
    case (child)
      2'd0: begin
        bounds = node[175:128];
        child_valid = node[383];
      end
      2'd1: begin
        bounds = node[223:176];
        child_valid = node[415];
      end
      2'd2: begin
        bounds = late_bounds[2];
        child_valid = late_valid[2];
      end
      default: begin
        bounds = late_bounds[3];
        child_valid = late_valid[3];
      end
    endcase
  end

  // offset, plane distances and products of each axis
  logic        product_negative [3][2];
  logic [9:0]  product_exponent [3][2];
  logic [11:0] product [3][2];
  logic        product_inexact [3][2];

  for (genvar axis = 0; axis < 3; axis++) begin : g_axis
    logic        swap;
    logic        negative;
    logic [12:0] near_significand;
    logic [12:0] far_significand;
    logic        fine;
    logic        coarse;
    logic [4:0]  shift;
    logic [7:0]  grid_exponent;
    logic [7:0]  exact_exponent;
    logic [7:0]  low;
    logic [7:0]  high;

    slab_offset u_offset (
      .clk              (clk),
      .base             (node[32 * axis +: 32]),
      .origin           (ray[32 * axis +: 32]),
      .scale            (node[96 + 8 * axis +: 8]),
      .inverse_negative (ray[96 + 32 * axis + 31]),
      .swap             (swap),
      .negative         (negative),
      .near_significand (near_significand),
      .far_significand  (far_significand),
      .fine             (fine),
      .coarse           (coarse),
      .shift            (shift),
      .grid_exponent    (grid_exponent),
      .exact_exponent   (exact_exponent)
    );

    // a negative inverse meets the high plane first
    assign low = bounds[8 * axis +: 8];
    assign high = bounds[24 + 8 * axis +: 8];

    for (genvar side = 0; side < 2; side++) begin : g_side
      logic [11:0] distance;
      logic        distance_round;
      logic        distance_negative;
      logic [7:0]  distance_exponent;

      slab_plane u_plane (
        .clk               (clk),
        .up                (swap ^ (side == 1)),
        .negative          (negative),
        .significand       (side == 1 ? far_significand : near_significand),
        .fine              (fine),
        .coarse            (coarse),
        .shift             (shift),
        .grid_exponent     (grid_exponent),
        .exact_exponent    (exact_exponent),
        .plane             (swap ^ (side == 1) ? high : low),
        .distance          (distance),
        .distance_round    (distance_round),
        .distance_negative (distance_negative),
        .distance_exponent (distance_exponent)
      );

      slab_product #(.FAR(side == 1)) u_product (
        .clk               (clk),
        .distance          (distance),
        .distance_round    (distance_round),
        .distance_negative (distance_negative),
        .distance_exponent (distance_exponent),
        .inverse_negative  (inverse_negative[axis]),
        .inverse_power     (inverse_power[axis]),
        .inverse_fraction  (inverse_fraction[axis]),
        .inverse_inexact   (inverse_inexact[axis]),
        .product_negative  (product_negative[axis][side]),
        .product_exponent  (product_exponent[axis][side]),
        .product           (product[axis][side]),
        .product_inexact   (product_inexact[axis][side])
      );
    end
  end

  // the child's valid bit follows it to the compare stage
  logic [4:2] valid_pipe;

  always_ff @(posedge clk) begin
    valid_pipe <= {valid_pipe[3:2], child_valid};
  end

  // product keys
  logic        near_negative [3];
  logic        far_negative [3];
  logic [22:0] near [3];
  logic [22:0] far [3];

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      near_negative[axis] = product_negative[axis][0] & product[axis][0][11];
      far_negative[axis] = product_negative[axis][1] & product[axis][1][11];
      near[axis] = {product[axis][0][11], ~product_exponent[axis][0][9], product_exponent[axis][0][8:0],
                    product[axis][0][10:0], product_inexact[axis][0]};
      far[axis] = {product[axis][1][11], ~product_exponent[axis][1][9], product_exponent[axis][1][8:0],
                   product[axis][1][10:0], product_inexact[axis][1]};
    end
  end

  // Rounding is monotonic, so only the largest near and the smallest far
  // product are rounded.
  logic [1:0]  near_pick;
  logic [1:0]  far_pick;
  logic [19:0] entry;
  logic [19:0] exit;

  logic near_10;
  logic near_20;
  logic near_21;
  logic far_10;
  logic far_20;
  logic far_21;

  always_comb begin
    near_10 = greater(near_negative[1], near[1], near_negative[0], near[0]);
    near_20 = greater(near_negative[2], near[2], near_negative[0], near[0]);
    near_21 = greater(near_negative[2], near[2], near_negative[1], near[1]);
    far_10 = greater(far_negative[0], far[0], far_negative[1], far[1]);
    far_20 = greater(far_negative[0], far[0], far_negative[2], far[2]);
    far_21 = greater(far_negative[1], far[1], far_negative[2], far[2]);

    if (near_20 & near_21) begin
      near_pick = 2'd2;
    end else if (near_10) begin
      near_pick = 2'd1;
    end else begin
      near_pick = 2'd0;
    end
    if (far_20 & far_21) begin
      far_pick = 2'd2;
    end else if (far_10) begin
      far_pick = 2'd1;
    end else begin
      far_pick = 2'd0;
    end

    entry = round_key(near_negative[near_pick], near[near_pick], 1'b0);
    exit = round_key(far_negative[far_pick], far[far_pick], 1'b1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_child <= 2'd0;
    end else begin
      result_valid <= |started[SLAB_LATENCY - 1 +: 4];
      result_child <= {started[SLAB_LATENCY + 1] | started[SLAB_LATENCY + 2],
                       started[SLAB_LATENCY] | started[SLAB_LATENCY + 2]};
    end
  end

  // t_min is the entry only when it is strictly greater
  logic [19:0] t_min_up;

  assign t_min_up = reduce(t_min, 1'b1);

  always_ff @(posedge clk) begin
    result_hit <= valid_pipe[4] & ordered & less_equal(entry, exit)
                & less_equal(entry, t_max) & less_equal(t_min_up, exit);
    result_t_entry <= less_equal(t_min_up, entry) ? {entry, 12'd0} : t_min;
  end

  // product order
  function automatic logic greater(input logic a_negative, input logic [22:0] a,
                                   input logic b_negative, input logic [22:0] b);
    if (a_negative != b_negative) begin
      return b_negative;
    end
    return a_negative ? a < b : a > b;
  endfunction

  // product key to the reduced format, as its upper 20 bits
  function automatic logic [19:0] round_key(input logic negative, input logic [22:0] key,
                                            input logic up);
    logic away;
    away = up ^ negative;
    if (!key[22]) begin
      return 20'd0;
    end
    if (!key[21] || key[20:12] == 9'd0) begin
      return away ? {negative, 8'd1, 11'd0} : 20'd0;
    end
    return {negative, key[19:12], key[11:1]} + {19'd0, away & key[0]};
  endfunction

  // FP32 to the reduced format, as its upper 20 bits
  function automatic logic [19:0] reduce(input logic [31:0] value, input logic up);
    return value[31:12] + {19'd0, (up ^ value[31]) & (|value[11:0])};
  endfunction

  // interval order, -0 equal to +0
  function automatic logic ordered_interval(input logic [31:0] low, input logic [31:0] high);
    logic low_negative;
    logic high_negative;
    low_negative = low[31] & (low[30:0] != 31'd0);
    high_negative = high[31] & (high[30:0] != 31'd0);
    if (low_negative != high_negative) begin
      return low_negative;
    end
    return low_negative ? low[30:0] >= high[30:0] : low[30:0] <= high[30:0];
  endfunction

  // reduced order, -0 equal to +0
  function automatic logic less_equal(input logic [19:0] a, input logic [19:0] b);
    logic a_negative;
    logic b_negative;
    a_negative = a[19] & (a[18:0] != 19'd0);
    b_negative = b[19] & (b[18:0] != 19'd0);
    if (a_negative != b_negative) begin
      return a_negative;
    end
    return a_negative ? a[18:0] >= b[18:0] : a[18:0] <= b[18:0];
  endfunction

endmodule
