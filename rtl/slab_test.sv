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

  localparam int SLAB_LATENCY = 6;

  // start history; node and ray are read only in the start cycle and the three after it
  logic [SLAB_LATENCY + 2:1] started;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= '0;
    end else begin
      started <= {started[SLAB_LATENCY + 1:1], start};
    end
  end

  // captures for the children and stages that run past the fourth cycle
  logic [47:0] late_bounds [2:3];
  logic [3:2]  late_valid;
  logic        inverse_negative [3];
  logic [7:0]  inverse_exponent [3];
  logic [10:0] inverse_fraction [3];
  logic        inverse_inexact [3];
  logic [31:0] early_t_min;
  logic [31:0] early_t_max;
  logic        early_ordered;
  logic [31:0] t_min;
  logic [31:0] t_max;
  logic        ordered;

  always_ff @(posedge clk) begin
    if (started[3]) begin
      late_bounds[2] <= node[303:256];
      late_bounds[3] <= node[351:304];
      late_valid[2] <= node[447];
      late_valid[3] <= node[479];
      for (int axis = 0; axis < 3; axis++) begin
        inverse_negative[axis] <= ray[96 + 32 * axis + 31];
        inverse_exponent[axis] <= ray[96 + 32 * axis + 23 +: 8];
        inverse_fraction[axis] <= ray[96 + 32 * axis + 12 +: 11];
        inverse_inexact[axis] <= |ray[96 + 32 * axis +: 12];
      end
      early_t_min <= ray[223:192];
      early_t_max <= ray[255:224];
      early_ordered <= real_less_equal(ray[223:192], ray[255:224]);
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

  // per axis: offset, lower and upper plane distances, their products
  logic        product_negative [3][2];
  logic [9:0]  product_exponent [3][2];
  logic [11:0] product [3][2];
  logic        product_inexact [3][2];

  for (genvar axis = 0; axis < 3; axis++) begin : g_axis
    logic        negative;
    logic [12:0] low_significand;
    logic [12:0] high_significand;
    logic        fine;
    logic        coarse;
    logic [4:0]  shift;
    logic [9:0]  grid_exponent;
    logic [9:0]  exact_exponent;

    slab_offset u_offset (
      .clk              (clk),
      .base             (node[32 * axis +: 32]),
      .origin           (ray[32 * axis +: 32]),
      .scale            (node[96 + 8 * axis +: 8]),
      .negative         (negative),
      .low_significand  (low_significand),
      .high_significand (high_significand),
      .fine             (fine),
      .coarse           (coarse),
      .shift            (shift),
      .grid_exponent    (grid_exponent),
      .exact_exponent   (exact_exponent)
    );

    for (genvar side = 0; side < 2; side++) begin : g_side
      logic [11:0] distance;
      logic        distance_round;
      logic        distance_negative;
      logic [9:0]  distance_exponent;

      slab_plane #(.UPPER(side == 1)) u_plane (
        .clk               (clk),
        .negative          (negative),
        .significand       (side == 1 ? high_significand : low_significand),
        .fine              (fine),
        .coarse            (coarse),
        .shift             (shift),
        .grid_exponent     (grid_exponent),
        .exact_exponent    (exact_exponent),
        .plane             (bounds[24 * side + 8 * axis +: 8]),
        .distance          (distance),
        .distance_round    (distance_round),
        .distance_negative (distance_negative),
        .distance_exponent (distance_exponent)
      );

      slab_product #(.UPPER(side == 1)) u_product (
        .clk               (clk),
        .distance          (distance),
        .distance_round    (distance_round),
        .distance_negative (distance_negative),
        .distance_exponent (distance_exponent),
        .inverse_negative  (inverse_negative[axis]),
        .inverse_exponent  (inverse_exponent[axis]),
        .inverse_fraction  (inverse_fraction[axis]),
        .inverse_inexact   (inverse_inexact[axis]),
        .product_negative  (product_negative[axis][side]),
        .product_exponent  (product_exponent[axis][side]),
        .product           (product[axis][side]),
        .product_inexact   (product_inexact[axis][side])
      );
    end
  end

  // child valid and the inverse signs follow the child to the compare stage
  logic [4:2] valid_pipe;
  logic [2:0] swap;

  always_ff @(posedge clk) begin
    valid_pipe <= {valid_pipe[3:2], child_valid};
    for (int axis = 0; axis < 3; axis++) begin
      swap[axis] <= inverse_negative[axis];
    end
  end

  // near and far products, each kept with a sticky bit below its 12 bits
  logic [22:0] near [3];
  logic [22:0] far [3];
  logic        near_negative [3];
  logic        far_negative [3];

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      near_negative[axis] = product_negative[axis][swap[axis]];
      far_negative[axis] = product_negative[axis][~swap[axis]];
      near[axis] = {product_exponent[axis][swap[axis]], product[axis][swap[axis]],
                    product_inexact[axis][swap[axis]]};
      far[axis] = {product_exponent[axis][~swap[axis]], product[axis][~swap[axis]],
                   product_inexact[axis][~swap[axis]]};
    end
  end

  // rounding is monotonic, so the largest near and smallest far are rounded alone
  logic [1:0]  near_pick;
  logic [1:0]  far_pick;
  logic [31:0] entry;
  logic [31:0] exit;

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

    entry = round_value(near_negative[near_pick], near[near_pick], 1'b0);
    exit = round_value(far_negative[far_pick], far[far_pick], 1'b1);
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

  always_ff @(posedge clk) begin
    result_hit <= valid_pipe[4] & ordered & real_less_equal(entry, exit)
                & real_less_equal(entry, t_max) & real_less_equal(t_min, exit);
    result_t_entry <= real_less_equal(t_min, entry) ? entry : t_min;
  end

  // order of signed values given as exponent, 12 bits and sticky bit (a > b)
  function automatic logic greater(input logic a_negative, input logic [22:0] a,
                                   input logic b_negative, input logic [22:0] b);
    logic [22:0] a_key;
    logic [22:0] b_key;
    a_key = {~a[22], a[21:0]};
    b_key = {~b[22], b[21:0]};
    if (a_negative != b_negative) begin
      return b_negative;
    end
    return a_negative ? a_key < b_key : a_key > b_key;
  endfunction

  // RD or RU to the reduced format; below 2^-126 the result is 0 or 2^-126
  function automatic logic [31:0] round_value(input logic negative, input logic [22:0] value,
                                              input logic up);
    logic away;
    away = up ^ negative;
    if (~value[12]) begin
      return 32'd0;
    end
    if ($signed(value[22:13]) <= 10'sd0) begin
      return away ? {negative, 8'd1, 23'd0} : 32'd0;
    end
    return {negative, value[20:13], value[11:1], 12'd0} + {19'd0, away & value[0], 12'd0};
  endfunction

  // a <= b as real numbers, -0 equal to +0
  function automatic logic real_less_equal(input logic [31:0] a, input logic [31:0] b);
    logic a_negative;
    logic b_negative;
    a_negative = a[31] & (a[30:0] != 31'd0);
    b_negative = b[31] & (b[30:0] != 31'd0);
    if (a_negative != b_negative) begin
      return a_negative;
    end
    return a_negative ? a[30:0] >= b[30:0] : a[30:0] <= b[30:0];
  endfunction

endmodule
