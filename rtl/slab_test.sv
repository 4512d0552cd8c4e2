module slab_test #(
  parameter int RP_FRACTION_BITS = 7
) (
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

  // the offset of z is ready at start + 4, then plane sum, product and compare
  localparam int SLAB_LATENCY = 7;

  localparam int RP_BITS = RP_FRACTION_BITS + 9;

  // Grids of the plane sum. Offset bits below the fine grid reach the sum as
  // a sticky bit, and FINE_LSB is the least that keeps that bit below the
  // significand of the sum. MIDDLE_LSB is the least that lets the window hold
  // the largest offset and plane of the fine grid.
  localparam int MIDDLE_LSB = RP_FRACTION_BITS > 8 ? (RP_FRACTION_BITS - 6) / 2 : 1;
  localparam int FINE_LSB = RP_FRACTION_BITS + 2;
  localparam int WINDOW = RP_FRACTION_BITS + MIDDLE_LSB + 10;
  localparam int SHIFT_BITS = $clog2(WINDOW + 1);
  localparam int LEADING_BITS = $clog2(WINDOW + 1);
  localparam int KEY_BITS = RP_FRACTION_BITS + 12;
  localparam int INVERSE_BITS = RP_FRACTION_BITS + 10;

  localparam int BOUNDS_LSB [4] = '{128, 176, 256, 304};

  // start history
  logic [SLAB_LATENCY + 2:1] started;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= '0;
    end else begin
      started <= {started[SLAB_LATENCY + 1:1], start};
    end
  end

  // Node and ray are read up to start + 3 only. The offset unit takes x, y
  // and z on the first three cycles, and each axis then runs one cycle behind
  // the one before it.
  logic [2:0]  offset_select;
  logic [31:0] offset_base;
  logic [31:0] offset_origin;
  logic [7:0]  offset_scale;
  logic        offset_swap;

  assign offset_select = {started[2], started[1], start};

  always_comb begin
    offset_base = '0;
    offset_origin = '0;
    offset_scale = '0;
    offset_swap = 1'b0;
    for (int axis = 0; axis < 3; axis++) begin
      offset_base = offset_base | ({32{offset_select[axis]}} & node[32 * axis +: 32]);
      offset_origin = offset_origin | ({32{offset_select[axis]}} & ray[32 * axis +: 32]);
      offset_scale = offset_scale | ({8{offset_select[axis]}} & node[96 + 8 * axis +: 8]);
      offset_swap = offset_swap | (offset_select[axis] & ray[96 + 32 * axis + 31]);
    end
  end

  logic [2:0]                           swap;
  logic [2:0]                           negative;
  logic [2:0][RP_FRACTION_BITS + 1:0]   near_significand;
  logic [2:0][RP_FRACTION_BITS + 1:0]   far_significand;
  logic [2:0]                           fine;
  logic [2:0]                           coarse;
  logic [2:0][SHIFT_BITS - 1:0]         shift;
  logic [2:0][7:0]                      grid_exponent;
  logic [2:0][7:0]                      exact_exponent;

  slab_offset #(
    .FRACTION_BITS (RP_FRACTION_BITS),
    .MIDDLE_LSB    (MIDDLE_LSB),
    .FINE_LSB      (FINE_LSB),
    .SHIFT_BITS    (SHIFT_BITS)
  ) u_offset (
    .clk              (clk),
    .base             (offset_base),
    .origin           (offset_origin),
    .scale            (offset_scale),
    .inverse_negative (offset_swap),
    .load             (started[3:1]),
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

  // plane sums and products of each axis
  logic [KEY_BITS:0] near_key [3];
  logic [KEY_BITS:0] far_key [3];

  for (genvar axis = 0; axis < 3; axis++) begin : g_axis
    // Bounds of children planned after start + 3 go into a queue at
    // start + 3, which moves on by one child a cycle.
    localparam int QUEUED = axis + 2;

    logic [15:0] live [4];
    logic [15:0] queue [QUEUED];
    logic [15:0] planes;
    logic [7:0]  low;
    logic [7:0]  high;

    for (genvar child = 0; child < 4; child++) begin : g_live
      assign live[child] = {node[BOUNDS_LSB[child] + 24 + 8 * axis +: 8], node[BOUNDS_LSB[child] + 8 * axis +: 8]};
    end

    always_ff @(posedge clk) begin
      for (int entry = 0; entry < QUEUED - 1; entry++) begin
        queue[entry] <= started[3] ? live[2 - axis + entry] : queue[entry + 1];
      end
      queue[QUEUED - 1] <= live[3];
    end

    if (axis == 0) begin : g_first
      assign planes = started[2] ? live[0] : started[3] ? live[1] : queue[0];
    end else if (axis == 1) begin : g_second
      assign planes = started[3] ? live[0] : queue[0];
    end else begin : g_last
      assign planes = queue[0];
    end

    assign low = planes[7:0];
    assign high = planes[15:8];

    // Inverse direction, held for the four products of this axis. Those of
    // z run up to start + 8, so its copy is delayed once more.
    logic [INVERSE_BITS - 1:0] inverse_live;
    logic [INVERSE_BITS - 1:0] inverse_copy;
    logic [INVERSE_BITS - 1:0] inverse;

    assign inverse_live = {ray[96 + 32 * axis + 31],
                           ray[96 + 32 * axis + 23 +: 8] - 8'd127,
                           ray[96 + 32 * axis + 23 - RP_FRACTION_BITS +: RP_FRACTION_BITS],
                           |ray[96 + 32 * axis +: 23 - RP_FRACTION_BITS]};

    always_ff @(posedge clk) begin
      if (started[axis == 0 ? 2 : 3]) begin
        inverse_copy <= inverse_live;
      end
    end

    if (axis == 2) begin : g_late
      logic [INVERSE_BITS - 1:0] inverse_late;

      always_ff @(posedge clk) begin
        inverse_late <= inverse_copy;
      end

      assign inverse = inverse_late;
    end else begin : g_early
      assign inverse = inverse_copy;
    end

    for (genvar side = 0; side < 2; side++) begin : g_side
      logic [WINDOW - 1:0]       magnitude;
      logic [LEADING_BITS - 1:0] leading;
      logic [LEADING_BITS - 1:0] trailing;
      logic                      round_up;
      logic                      distance_negative;
      logic [7:0]                exponent;
      logic                      product_negative;
      logic [9:0]                product_exponent;
      logic [RP_FRACTION_BITS:0] product;
      logic                      product_inexact;

      // a negative inverse meets the high plane first
      slab_plane #(
        .FRACTION_BITS (RP_FRACTION_BITS),
        .MIDDLE_LSB    (MIDDLE_LSB),
        .FINE_LSB      (FINE_LSB),
        .SHIFT_BITS    (SHIFT_BITS),
        .WINDOW        (WINDOW),
        .LEADING_BITS  (LEADING_BITS)
      ) u_plane (
        .clk               (clk),
        .up                (swap[axis] ^ (side == 1)),
        .negative          (negative[axis]),
        .significand       (side == 1 ? far_significand[axis] : near_significand[axis]),
        .fine              (fine[axis]),
        .coarse            (coarse[axis]),
        .shift             (shift[axis]),
        .grid_exponent     (grid_exponent[axis]),
        .exact_exponent    (exact_exponent[axis]),
        .plane             (swap[axis] ^ (side == 1) ? high : low),
        .magnitude         (magnitude),
        .leading           (leading),
        .trailing          (trailing),
        .round_up          (round_up),
        .distance_negative (distance_negative),
        .exponent          (exponent)
      );

      slab_product #(
        .FRACTION_BITS (RP_FRACTION_BITS),
        .WINDOW        (WINDOW),
        .LEADING_BITS  (LEADING_BITS),
        .FAR           (side == 1)
      ) u_product (
        .clk               (clk),
        .magnitude         (magnitude),
        .leading           (leading),
        .trailing          (trailing),
        .round_up          (round_up),
        .distance_negative (distance_negative),
        .exponent          (exponent),
        .inverse_negative  (inverse[INVERSE_BITS - 1]),
        .inverse_power     (inverse[INVERSE_BITS - 2 -: 8]),
        .inverse_fraction  (inverse[RP_FRACTION_BITS:1]),
        .inverse_inexact   (inverse[0]),
        .product_negative  (product_negative),
        .product_exponent  (product_exponent),
        .product           (product),
        .product_inexact   (product_inexact)
      );

      // sign of a nonzero product, then a key that orders magnitudes
      logic [KEY_BITS:0] key;

      assign key = {product_negative & product[RP_FRACTION_BITS], product[RP_FRACTION_BITS],
                    ~product_exponent[9], product_exponent[8:0], product[RP_FRACTION_BITS - 1:0],
                    product_inexact};

      if (side == 0) begin : g_near
        assign near_key[axis] = key;
      end else begin : g_far
        assign far_key[axis] = key;
      end
    end
  end

  // Rounding is monotonic, so only the largest near and the smallest far
  // product are rounded. x and y are combined first, one cycle ahead of z.
  logic [KEY_BITS:0] near_x;
  logic [KEY_BITS:0] far_x;
  logic [KEY_BITS:0] near_xy;
  logic [KEY_BITS:0] far_xy;

  always_ff @(posedge clk) begin
    near_x <= near_key[0];
    far_x <= far_key[0];
    near_xy <= greater(near_key[1], near_x) ? near_key[1] : near_x;
    far_xy <= greater(far_x, far_key[1]) ? far_key[1] : far_x;
  end

  logic [KEY_BITS:0]    near;
  logic [KEY_BITS:0]    far;
  logic [RP_BITS - 1:0] entry;
  logic [RP_BITS - 1:0] exit;

  always_comb begin
    near = greater(near_key[2], near_xy) ? near_key[2] : near_xy;
    far = greater(far_xy, far_key[2]) ? far_key[2] : far_xy;
    entry = round_key(near, 1'b0);
    exit = round_key(far, 1'b1);
  end

  // child valid bits and the ray interval, kept past start + 3
  logic [3:0]           valid_queue;
  logic [1:0]           valid_pipe;
  logic [31:0]          early_t_min;
  logic [RP_BITS - 1:0] early_t_max;
  logic                 early_ordered;
  logic [31:0]          t_min;
  logic [RP_BITS - 1:0] t_max;
  logic                 ordered;

  always_ff @(posedge clk) begin
    if (started[3]) begin
      early_t_min <= ray[223:192];
      early_t_max <= reduce(ray[255:224], 1'b0);
      early_ordered <= ordered_interval(ray[223:192], ray[255:224]);
    end
    if (started[5]) begin
      t_min <= early_t_min;
      t_max <= early_t_max;
      ordered <= early_ordered;
    end
  end

  // the valid bit follows z, the last axis
  always_ff @(posedge clk) begin
    valid_queue <= started[3] ? {node[479], node[447], node[415], node[383]} : {1'b0, valid_queue[3:1]};
    valid_pipe <= {valid_pipe[0], valid_queue[0]};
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
  logic [RP_BITS - 1:0] t_min_up;

  assign t_min_up = reduce(t_min, 1'b1);

  always_ff @(posedge clk) begin
    result_hit <= valid_pipe[1] & ordered & less_equal(entry, exit)
                & less_equal(entry, t_max) & less_equal(t_min_up, exit);
    result_t_entry <= less_equal(t_min_up, entry) ? {entry, (32 - RP_BITS)'(0)} : t_min;
  end

  // product order, sign first
  function automatic logic greater(input logic [KEY_BITS:0] a, input logic [KEY_BITS:0] b);
    if (a[KEY_BITS] != b[KEY_BITS]) begin
      return b[KEY_BITS];
    end
    return a[KEY_BITS] ? a[KEY_BITS - 1:0] < b[KEY_BITS - 1:0] : a[KEY_BITS - 1:0] > b[KEY_BITS - 1:0];
  endfunction

  // Product key to the reduced format. Results below 2^-126 go to zero or to
  // the smallest normal, by the rounding direction.
  function automatic logic [RP_BITS - 1:0] round_key(input logic [KEY_BITS:0] key, input logic up);
    logic negative_key;
    logic away;
    negative_key = key[KEY_BITS];
    away = up ^ negative_key;
    if (!key[KEY_BITS - 1]) begin
      return '0;
    end
    if (!key[KEY_BITS - 2] || key[KEY_BITS - 3 -: 9] == 9'd0) begin
      return away ? {negative_key, 8'd1, RP_FRACTION_BITS'(0)} : '0;
    end
    return {negative_key, key[KEY_BITS - 4 -: 8], key[RP_FRACTION_BITS:1]} + {{(RP_BITS - 1){1'b0}}, away & key[0]};
  endfunction

  // FP32 to the reduced format
  function automatic logic [RP_BITS - 1:0] reduce(input logic [31:0] value, input logic up);
    logic increment;
    increment = (up ^ value[31]) & (|value[31 - RP_BITS:0]);
    return value[31 -: RP_BITS] + {{(RP_BITS - 1){1'b0}}, increment};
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
  function automatic logic less_equal(input logic [RP_BITS - 1:0] a, input logic [RP_BITS - 1:0] b);
    logic a_negative;
    logic b_negative;
    a_negative = a[RP_BITS - 1] & (a[RP_BITS - 2:0] != '0);
    b_negative = b[RP_BITS - 1] & (b[RP_BITS - 2:0] != '0);
    if (a_negative != b_negative) begin
      return a_negative;
    end
    return a_negative ? a[RP_BITS - 2:0] >= b[RP_BITS - 2:0] : a[RP_BITS - 2:0] <= b[RP_BITS - 2:0];
  endfunction

endmodule
