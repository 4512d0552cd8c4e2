module slab_offset #(
  parameter int FRACTION_BITS = 7,
  parameter int MIDDLE_LSB = 1,
  parameter int FINE_LSB = 9,
  parameter int SHIFT_BITS = 5
) (
  input  logic                              clk,
  input  logic [31:0]                       base,
  input  logic [31:0]                       origin,
  input  logic [7:0]                        scale,
  input  logic                              inverse_negative,
  input  logic [2:0]                        load,
  output logic [2:0]                        swap,
  output logic [2:0]                        negative,
  output logic [2:0][FRACTION_BITS + 1:0]   near_significand,
  output logic [2:0][FRACTION_BITS + 1:0]   far_significand,
  output logic [2:0]                        fine,
  output logic [2:0]                        coarse,
  output logic [2:0][SHIFT_BITS - 1:0]      shift,
  output logic [2:0][7:0]                   grid_exponent,
  output logic [2:0][7:0]                   exact_exponent
);

  localparam int WINDOW = FRACTION_BITS + MIDDLE_LSB + 10;

  // aligned sum of the larger and smaller magnitude
  logic        base_later;
  logic        base_larger;
  logic        subtract;
  logic [23:0] base_significand;
  logic [23:0] origin_significand;
  logic [23:0] later_significand;
  logic [23:0] earlier_significand;
  logic [7:0]  later_exponent;
  logic [7:0]  distance;
  logic [25:0] large_window;
  logic [25:0] small_window;
  logic        small_lost;
  logic [25:0] sum;

  always_comb begin
    base_significand = {base[30:23] != 8'd0, base[22:0]};
    origin_significand = {origin[30:23] != 8'd0, origin[22:0]};
    subtract = base[31] == origin[31];

    // The shift waits only for the exponent compare. Equal exponents shift
    // nothing, and the full compare then orders the operands.
    base_later = base[30:23] >= origin[30:23];
    base_larger = base[30:0] >= origin[30:0];
    later_significand = base_later ? base_significand : origin_significand;
    earlier_significand = base_later ? origin_significand : base_significand;
    later_exponent = base_later ? base[30:23] : origin[30:23];
    distance = base_later ? base[30:23] - origin[30:23] : origin[30:23] - base[30:23];

    // one guard bit, then a sticky bit for the bits shifted out
    small_window = {1'b0, earlier_significand, 1'b0} >> distance;
    small_lost = (|earlier_significand) & ({3'd0, trailing_zeros_24(earlier_significand)} + 8'd1 < distance);
    small_window[0] = small_window[0] | small_lost;
    large_window = {1'b0, later_significand, 1'b0};
    if (base_later != base_larger) begin
      large_window = small_window;
      small_window = {1'b0, later_significand, 1'b0};
    end

    if (subtract) begin
      sum = large_window - small_window;
    end else begin
      sum = large_window + small_window;
    end
  end

  logic [25:0] sum_q;
  logic [7:0]  exponent_q;
  logic        negative_q;
  logic [7:0]  scale_q;
  logic        swap_q;

  always_ff @(posedge clk) begin
    sum_q <= sum;
    exponent_q <= later_exponent;
    negative_q <= base_larger ? base[31] : ~origin[31];
    scale_q <= scale;
    swap_q <= inverse_negative;
  end

  // truncation to the reduced significand
  logic [4:0]                 leading;
  logic [4:0]                 trailing;
  logic [25:0]                normalized;
  logic [FRACTION_BITS:0]     truncated;
  logic                       inexact;
  logic [FRACTION_BITS + 1:0] incremented;
  logic                       zero;
  logic                       near_up;
  logic [9:0]                 leading_exponent;
  logic [9:0]                 placement;

  always_comb begin
    leading = 5'd26;
    trailing = 5'd26;
    for (int i = 0; i < 26; i++) begin
      if (sum_q[i]) leading = 5'(25 - i);
      if (sum_q[25 - i]) trailing = 5'(25 - i);
    end
    normalized = sum_q << leading;
    truncated = normalized[25 -: FRACTION_BITS + 1];
    zero = ~normalized[25];
    inexact = ~zero & ({1'b0, leading} + {1'b0, trailing} < 6'(25 - FRACTION_BITS));
    incremented = {1'b0, truncated} + 1'b1;

    // the near offset is RD when the inverse is positive and RU when it is negative
    near_up = negative_q ^ swap_q;

    // leading bit exponent, and the lsb against the scale
    leading_exponent = {2'b00, exponent_q} + 10'd1 - {5'd0, leading};
    placement = leading_exponent - {2'b00, scale_q} - 10'(FRACTION_BITS);
  end

  // The plane sum uses a grid FINE_LSB bits below the scale when the offset is
  // small against it, a grid MIDDLE_LSB bits below it when the two overlap, and
  // the offset's own grid when every plane falls below its lsb. Offset bits
  // below the fine grid and planes below the offset's lsb reach the sum as one
  // sticky bit.
  logic       fine_grid;
  logic       coarse_grid;
  logic [9:0] grid_shift;

  assign fine_grid = zero | ($signed(placement) <= -10'sd1 - 10'(MIDDLE_LSB));
  assign coarse_grid = ~zero & ($signed(placement) >= 10'sd9);
  assign grid_shift = (fine_grid ? 10'(MIDDLE_LSB + 8 - FINE_LSB) : 10'd8) - placement;

  // one set of results for each axis
  always_ff @(posedge clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      if (load[axis]) begin
        swap[axis] <= swap_q;
        negative[axis] <= negative_q & (sum_q != 26'd0);
        near_significand[axis] <= inexact & near_up ? incremented : {1'b0, truncated};
        far_significand[axis] <= inexact & ~near_up ? incremented : {1'b0, truncated};
        fine[axis] <= fine_grid;
        coarse[axis] <= coarse_grid;
        exact_exponent[axis] <= 8'(leading_exponent + 10'd1);
        if (coarse_grid) begin
          shift[axis] <= '0;
          grid_exponent[axis] <= 8'(leading_exponent + 10'd1);
        end else begin
          shift[axis] <= grid_shift >= 10'((1 << SHIFT_BITS) - 1) ? SHIFT_BITS'((1 << SHIFT_BITS) - 1)
                                                                 : grid_shift[SHIFT_BITS - 1:0];
          grid_exponent[axis] <= scale_q + 8'(fine_grid ? WINDOW - 1 - FINE_LSB : WINDOW - 1 - MIDDLE_LSB);
        end
      end
    end
  end

  function automatic logic [4:0] trailing_zeros_24(input logic [23:0] value);
    trailing_zeros_24 = 5'd24;
    for (int i = 23; i >= 0; i--) begin
      if (value[i]) trailing_zeros_24 = 5'(i);
    end
  endfunction

endmodule
