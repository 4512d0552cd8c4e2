module slab_plane (
  input  logic        clk,
  input  logic        up,
  input  logic        negative,
  input  logic [12:0] significand,
  input  logic        fine,
  input  logic        coarse,
  input  logic [4:0]  shift,
  input  logic [7:0]  grid_exponent,
  input  logic [7:0]  exact_exponent,
  input  logic [7:0]  plane,
  output logic [11:0] distance,
  output logic        distance_round,
  output logic        distance_negative,
  output logic [7:0]  distance_exponent
);

  // offset and plane on a common grid
  logic        empty;
  logic        exact;
  logic [4:0]  offset_shift;
  logic [23:0] offset_term;
  logic        offset_lost;
  logic [23:0] plane_term;
  logic [24:0] sum;
  logic [23:0] magnitude;

  always_comb begin
    // a zero plane takes the offset's own grid, so the offset passes exactly
    empty = plane == 8'd0;
    exact = coarse | empty;
    offset_shift = exact ? 5'd0 : shift;

    // sticky bit for the bits shifted out
    offset_term = {significand, 11'd0} >> offset_shift;
    offset_lost = (|significand) & ({1'b0, trailing_zeros_13(significand)} + 5'd11 < offset_shift);
    offset_term[0] = offset_term[0] | offset_lost;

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
  logic        up_q;
  logic [7:0]  exponent_q;

  always_ff @(posedge clk) begin
    magnitude_q <= magnitude;
    negative_q <= sum[24];
    up_q <= up;
    exponent_q <= exact ? exact_exponent : grid_exponent;
  end

  // Normalization to 12 bits. The rounding increment goes to the product as an
  // extra row.
  logic [4:0]  leading;
  logic [4:0]  trailing;
  logic [23:0] normalized;
  logic        inexact;

  always_comb begin
    leading = 5'd24;
    trailing = 5'd24;
    for (int i = 0; i < 24; i++) begin
      if (magnitude_q[i]) leading = 5'(23 - i);
      if (magnitude_q[23 - i]) trailing = 5'(23 - i);
    end
    normalized = magnitude_q << leading;
    inexact = normalized[23] & ({1'b0, leading} + {1'b0, trailing} < 6'd12);
  end

  always_ff @(posedge clk) begin
    distance <= normalized[23:12];
    distance_round <= inexact & (negative_q ^ up_q);
    distance_negative <= negative_q;
    distance_exponent <= exponent_q - {3'd0, leading};
  end

  function automatic logic [3:0] trailing_zeros_13(input logic [12:0] value);
    trailing_zeros_13 = 4'd13;
    for (int i = 12; i >= 0; i--) begin
      if (value[i]) trailing_zeros_13 = 4'(i);
    end
  endfunction

endmodule
