module slab_plane #(
  parameter bit UPPER = 1'b0
) (
  input  logic        clk,
  input  logic        negative,
  input  logic [12:0] significand,
  input  logic        fine,
  input  logic        coarse,
  input  logic [4:0]  shift,
  input  logic [9:0]  grid_exponent,
  input  logic [9:0]  exact_exponent,
  input  logic [7:0]  plane,
  output logic [11:0] distance,
  output logic        distance_round,
  output logic        distance_negative,
  output logic [9:0]  distance_exponent
);

  // stage 1: offset and plane on a common grid, then their signed sum
  logic        empty;
  logic        exact;
  logic [4:0]  offset_shift;
  logic [23:0] offset_window;
  logic [23:0] offset_lost;
  logic [23:0] offset_term;
  logic [23:0] plane_term;
  logic [24:0] sum;
  logic [23:0] magnitude;

  always_comb begin
    // a zero plane leaves the offset exactly, as on the coarse grid
    empty = plane == 8'd0;
    exact = coarse | empty;
    offset_shift = exact ? 5'd0 : shift;

    offset_window = {significand, 11'd0} >> offset_shift;
    offset_lost = {significand, 11'd0} & ~(24'hFFFFFF << offset_shift);
    offset_term = {offset_window[23:1], offset_window[0] | (|offset_lost)};

    if (exact) begin
      plane_term = {23'd0, ~empty};
    end else if (fine) begin
      plane_term = {2'd0, plane, 14'd0};
    end else begin
      plane_term = {13'd0, plane, 3'd0};
    end

    if (negative) begin
      sum = {1'b0, plane_term} - {1'b0, offset_term};
    end else begin
      sum = {1'b0, plane_term} + {1'b0, offset_term};
    end
    magnitude = sum[24] ? 24'(-sum) : sum[23:0];
  end

  logic [23:0] magnitude_q;
  logic        negative_q;
  logic [9:0]  exponent_q;

  always_ff @(posedge clk) begin
    magnitude_q <= magnitude;
    negative_q <= sum[24];
    exponent_q <= exact ? exact_exponent : grid_exponent;
  end

  // stage 2: normalize to 12 bits; the rounding increment is left to the product
  logic [4:0]  leading;
  logic [23:0] normalized;
  logic        inexact;

  always_comb begin
    leading = 5'd24;
    for (int i = 0; i < 24; i++) begin
      if (magnitude_q[i]) leading = 5'(23 - i);
    end
    normalized = magnitude_q << leading;
    inexact = |normalized[11:0];
  end

  always_ff @(posedge clk) begin
    distance <= normalized[23:12];
    distance_round <= inexact & (negative_q ^ UPPER);
    distance_negative <= negative_q;
    distance_exponent <= exponent_q - {5'd0, leading};
  end

endmodule
