module slab_plane #(
  parameter int FRACTION_BITS = 7,
  parameter int MIDDLE_LSB = 1,
  parameter int FINE_LSB = 9,
  parameter int SHIFT_BITS = 5,
  parameter int WINDOW = FRACTION_BITS + MIDDLE_LSB + 10,
  parameter int LEADING_BITS = $clog2(WINDOW + 1)
) (
  input  logic                         clk,
  input  logic                         up,
  input  logic                         negative,
  input  logic [FRACTION_BITS + 1:0]   significand,
  input  logic                         fine,
  input  logic                         coarse,
  input  logic [SHIFT_BITS - 1:0]      shift,
  input  logic [7:0]                   grid_exponent,
  input  logic [7:0]                   exact_exponent,
  input  logic [7:0]                   plane,
  output logic [WINDOW - 1:0]          magnitude,
  output logic [LEADING_BITS - 1:0]    leading,
  output logic [LEADING_BITS - 1:0]    trailing,
  output logic                         round_up,
  output logic                         distance_negative,
  output logic [7:0]                   exponent
);

  localparam int OFFSET_LSB = WINDOW - FRACTION_BITS - 2;

  // offset and plane on a common grid
  logic                      empty;
  logic                      exact;
  logic [WINDOW - 1:0]       offset_shifted;
  logic                      offset_lost;
  logic [WINDOW - 1:0]       offset_term;
  logic [WINDOW - 1:0]       plane_term;
  logic [WINDOW:0]           sum;
  logic [WINDOW - 1:0]       sum_magnitude;

  always_comb begin
    // sticky bit for the bits shifted out
    offset_shifted = {significand, OFFSET_LSB'(0)} >> shift;
    offset_lost = (|significand)
                & ((SHIFT_BITS + 1)'(trailing_zeros(significand) + OFFSET_LSB) < {1'b0, shift});
    offset_shifted[0] = offset_shifted[0] | offset_lost;

    // a zero plane passes the offset exactly, unshifted, on its own grid
    empty = plane == 8'd0;
    exact = coarse | empty;
    offset_term = empty ? {significand, OFFSET_LSB'(0)} : offset_shifted;

    // a plane below the offset's lsb counts as a sticky bit
    if (coarse) begin
      plane_term = {{(WINDOW - 1){1'b0}}, ~empty};
    end else if (fine) begin
      plane_term = WINDOW'(plane) << FINE_LSB;
    end else begin
      plane_term = WINDOW'(plane) << MIDDLE_LSB;
    end

    if (negative) begin
      sum = {1'b0, plane_term} - {1'b0, offset_term};
    end else begin
      sum = {1'b0, plane_term} + {1'b0, offset_term};
    end
    sum_magnitude = sum[WINDOW] ? WINDOW'(-sum) : sum[WINDOW - 1:0];
  end

  // Leading zeros for the normalization in the product stage. Trailing zeros
  // are counted before the negation, which keeps them.
  logic [LEADING_BITS - 1:0] leading_zeros;
  logic [LEADING_BITS - 1:0] trailing_zeros_sum;

  always_comb begin
    leading_zeros = LEADING_BITS'(WINDOW);
    trailing_zeros_sum = LEADING_BITS'(WINDOW);
    for (int i = 0; i < WINDOW; i++) begin
      if (sum_magnitude[i]) leading_zeros = LEADING_BITS'(WINDOW - 1 - i);
      if (sum[WINDOW - 1 - i]) trailing_zeros_sum = LEADING_BITS'(WINDOW - 1 - i);
    end
  end

  // round_up: inexact bits round the magnitude up
  always_ff @(posedge clk) begin
    magnitude <= sum_magnitude;
    leading <= leading_zeros;
    trailing <= trailing_zeros_sum;
    round_up <= sum[WINDOW] ^ up;
    distance_negative <= sum[WINDOW];
    exponent <= exact ? exact_exponent : grid_exponent;
  end

  function automatic int trailing_zeros(input logic [FRACTION_BITS + 1:0] value);
    trailing_zeros = FRACTION_BITS + 2;
    for (int i = FRACTION_BITS + 1; i >= 0; i--) begin
      if (value[i]) trailing_zeros = i;
    end
  endfunction

endmodule
