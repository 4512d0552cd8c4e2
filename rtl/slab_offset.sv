module slab_offset (
  input  logic        clk,
  input  logic [31:0] base,
  input  logic [31:0] origin,
  input  logic [7:0]  scale,
  output logic        negative,
  output logic [12:0] low_significand,
  output logic [12:0] high_significand,
  output logic        fine,
  output logic        coarse,
  output logic [4:0]  shift,
  output logic [9:0]  grid_exponent,
  output logic [9:0]  exact_exponent
);

  // stage 1: base - origin as an aligned sum of the larger and smaller magnitude
  logic        base_larger;
  logic        subtract;
  logic [23:0] large_significand;
  logic [23:0] small_significand;
  logic [7:0]  large_exponent;
  logic [7:0]  small_exponent;
  logic [7:0]  distance;
  logic [25:0] large_window;
  logic [25:0] small_window;
  logic [25:0] small_lost;
  logic [25:0] sum;

  always_comb begin
    base_larger = base[30:0] >= origin[30:0];
    subtract = base[31] == origin[31];
    if (base_larger) begin
      large_significand = {base[30:23] != 8'd0, base[22:0]};
      small_significand = {origin[30:23] != 8'd0, origin[22:0]};
      large_exponent = base[30:23];
      small_exponent = origin[30:23];
    end else begin
      large_significand = {origin[30:23] != 8'd0, origin[22:0]};
      small_significand = {base[30:23] != 8'd0, base[22:0]};
      large_exponent = origin[30:23];
      small_exponent = base[30:23];
    end
    distance = large_exponent - small_exponent;

    // one guard bit; bits shifted past it are kept as a sticky bit in bit 0
    large_window = {1'b0, large_significand, 1'b0};
    small_window = {1'b0, small_significand, 1'b0} >> distance;
    small_lost = {1'b0, small_significand, 1'b0} & ~(26'h3FFFFFF << distance);
    small_window[0] = small_window[0] | (|small_lost);
    sum = subtract ? large_window - small_window : large_window + small_window;
  end

  logic [25:0] sum_q;
  logic [7:0]  exponent_q;
  logic        negative_q;
  logic [7:0]  scale_q;

  always_ff @(posedge clk) begin
    sum_q <= sum;
    exponent_q <= large_exponent;
    negative_q <= (base_larger ? base[31] : ~origin[31]) & (sum != 26'd0);
    scale_q <= scale;
  end

  // stage 2: normalize, truncate to 12 bits
  logic [4:0]  leading;
  logic [25:0] normalized;
  logic [11:0] truncated;
  logic        inexact;
  logic [12:0] incremented;
  logic        zero;
  logic [9:0]  leading_exponent;
  logic [9:0]  placement;

  always_comb begin
    leading = 5'd26;
    for (int i = 0; i < 26; i++) begin
      if (sum_q[i]) leading = 5'(25 - i);
    end
    normalized = sum_q << leading;
    truncated = normalized[25:14];
    inexact = |normalized[13:0];
    incremented = {1'b0, truncated} + 13'd1;
    zero = ~normalized[25];

    // biased exponent of the leading bit, and the offset's lsb against the scale
    leading_exponent = {2'b00, exponent_q} + 10'd1 - {5'd0, leading};
    placement = leading_exponent - {2'b00, scale_q} - 10'd11;
  end

  // grid of the plane sum: fine below the scale when the offset is small,
  // coarse at the offset's lsb when the planes fall below it
  logic fine_grid;
  logic coarse_grid;

  assign fine_grid = zero | ($signed(placement) <= -10'sd4);
  assign coarse_grid = ~zero & ($signed(placement) >= 10'sd9);

  logic [9:0] fine_shift;

  assign fine_shift = -10'd3 - placement;

  always_ff @(posedge clk) begin
    negative <= negative_q;
    low_significand <= negative_q & inexact ? incremented : {1'b0, truncated};
    high_significand <= ~negative_q & inexact ? incremented : {1'b0, truncated};
    fine <= fine_grid;
    coarse <= coarse_grid;
    exact_exponent <= leading_exponent + 10'd1;
    if (coarse_grid) begin
      shift <= 5'd0;
      grid_exponent <= leading_exponent + 10'd1;
    end else if (fine_grid) begin
      shift <= fine_shift > 10'd31 ? 5'd31 : fine_shift[4:0];
      grid_exponent <= {2'b00, scale_q} + 10'd9;
    end else begin
      shift <= 5'(10'd8 - placement);
      grid_exponent <= {2'b00, scale_q} + 10'd20;
    end
  end

endmodule
