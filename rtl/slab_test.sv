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

  // The products are rounded where they arrive, and each axis is folded into
  // the running entry, exit and hit terms, x at start + 4, y at start + 5 and
  // z at start + 6. The initial terms are t_min and t_max.
  logic [RP_BITS - 1:0] near_round [3];
  logic [RP_BITS - 1:0] far_round [3];

  for (genvar axis = 0; axis < 3; axis++) begin : g_round
    assign near_round[axis] = round_key(near_key[axis], 1'b0);
    assign far_round[axis] = round_key(far_key[axis], 1'b1);
  end

  // ray interval and child valid bits, kept past start + 3
  logic [31:0]           early_t_min;
  logic [RP_BITS - 1:0]  early_t_min_up;
  logic [RP_BITS - 1:0]  early_t_max;
  logic                  early_ordered;
  logic [3:0]            valid_queue;
  logic [31 - RP_BITS:0] t_min_low;

  // t_min is compared with t_max byte by byte at start + 2 and the bytes are
  // combined at start + 3, because the ray comes from the lane's working row
  // over a long wire.
  logic [3:0] byte_greater;
  logic [3:0] byte_equal;
  logic       t_min_negative;
  logic       t_max_negative;
  logic       magnitude_greater;
  logic       magnitude_equal;

  always_ff @(posedge clk) begin
    if (started[2]) begin
      for (int group = 0; group < 3; group++) begin
        byte_greater[group] <= ray[192 + 8 * group +: 8] > ray[224 + 8 * group +: 8];
        byte_equal[group] <= ray[192 + 8 * group +: 8] == ray[224 + 8 * group +: 8];
      end
      byte_greater[3] <= ray[222:216] > ray[254:248];
      byte_equal[3] <= ray[222:216] == ray[254:248];
      t_min_negative <= ray[223] & (ray[222:192] != 31'd0);
      t_max_negative <= ray[255] & (ray[254:224] != 31'd0);
    end
  end

  always_comb begin
    magnitude_greater = byte_greater[3] | byte_equal[3] & (byte_greater[2] | byte_equal[2]
                      & (byte_greater[1] | byte_equal[1] & byte_greater[0]));
    magnitude_equal = &byte_equal;
  end

  always_ff @(posedge clk) begin
    if (started[3]) begin
      early_t_min <= ray[223:192];
      early_t_min_up <= reduce(ray[223:192], 1'b1);
      early_t_max <= reduce(ray[255:224], 1'b0);
      early_ordered <= t_min_negative != t_max_negative ? t_min_negative
                     : t_min_negative ? magnitude_greater | magnitude_equal : ~magnitude_greater;
    end
    if (started[5]) begin
      t_min_low <= early_t_min[31 - RP_BITS:0];
    end
    valid_queue <= started[3] ? {node[479], node[447], node[415], node[383]} : {1'b0, valid_queue[3:1]};
  end

  // Running terms before each axis. entry is the largest lower bound with
  // t_min as RU(t_min), and entry_bits the pattern that t_entry takes from it.
  logic [RP_BITS - 1:0] entry [3];
  logic [RP_BITS - 1:0] entry_bits [3];
  logic [RP_BITS - 1:0] exit_bound [3];
  logic                 t_min_kept [3];
  logic                 open [3];

  assign entry[0] = early_t_min_up;
  assign entry_bits[0] = early_t_min[31 -: RP_BITS];
  assign exit_bound[0] = early_t_max;
  assign t_min_kept[0] = 1'b1;
  assign open[0] = valid_queue[0] & early_ordered;

  // The new near value takes over on a tie, since t_min only counts when
  // strictly greater. It is compared before its rounding, which RD allows.
  logic [2:0] takes;
  logic [2:0] fits;

  for (genvar axis = 0; axis < 3; axis++) begin : g_fold
    assign takes[axis] = key_at_least(near_key[axis], entry[axis]);
    assign fits[axis] = open[axis]
                      & less_equal(near_round[axis], exit_bound[axis])
                      & less_equal(entry[axis], far_round[axis])
                      & less_equal(near_round[axis], far_round[axis]);
  end

  for (genvar axis = 0; axis < 2; axis++) begin : g_early_axis
    always_ff @(posedge clk) begin
      entry[axis + 1] <= takes[axis] ? near_round[axis] : entry[axis];
      entry_bits[axis + 1] <= takes[axis] ? near_round[axis] : entry_bits[axis];
      exit_bound[axis + 1] <= less_equal(exit_bound[axis], far_round[axis]) ? exit_bound[axis] : far_round[axis];
      t_min_kept[axis + 1] <= t_min_kept[axis] & ~takes[axis];
      open[axis + 1] <= fits[axis];
    end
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
    result_hit <= fits[2];
    result_t_entry[31 -: RP_BITS] <= takes[2] ? near_round[2] : entry_bits[2];
    result_t_entry[31 - RP_BITS:0] <= t_min_kept[2] & ~takes[2] ? t_min_low : '0;
  end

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

  // RD(key) >= value for an RP value, -0 equal to +0. The value is compared
  // as a key: nonzero, a normal exponent and no sticky bit.
  function automatic logic key_at_least(input logic [KEY_BITS:0] key, input logic [RP_BITS - 1:0] value);
    logic              nonzero;
    logic [KEY_BITS:0] bound;
    nonzero = value[RP_BITS - 2:0] != '0;
    bound = nonzero ? {value[RP_BITS - 1], 3'b110, value[RP_BITS - 2:0], 1'b0} : '0;
    if (key[KEY_BITS] != bound[KEY_BITS]) begin
      return bound[KEY_BITS];
    end
    return key[KEY_BITS] ? key[KEY_BITS - 1:0] <= bound[KEY_BITS - 1:0] : key[KEY_BITS - 1:0] >= bound[KEY_BITS - 1:0];
  endfunction

  // FP32 to the reduced format
  function automatic logic [RP_BITS - 1:0] reduce(input logic [31:0] value, input logic up);
    logic increment;
    increment = (up ^ value[31]) & (|value[31 - RP_BITS:0]);
    return value[31 -: RP_BITS] + {{(RP_BITS - 1){1'b0}}, increment};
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
