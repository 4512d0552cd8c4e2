module slab_product #(
  parameter bit FAR = 1'b0
) (
  input  logic        clk,
  input  logic [11:0] distance,
  input  logic        distance_round,
  input  logic        distance_negative,
  input  logic [7:0]  distance_exponent,
  input  logic        inverse_negative,
  input  logic [7:0]  inverse_power,
  input  logic [10:0] inverse_fraction,
  input  logic        inverse_inexact,
  output logic        product_negative,
  output logic [9:0]  product_exponent,
  output logic [11:0] product,
  output logic        product_inexact
);

  // Near products round down and far ones up. The inverse is rounded away from
  // zero when the product is.
  logic        negative;
  logic        inverse_round;
  logic [11:0] inverse;
  logic [24:0] full;

  assign negative = distance_negative ^ inverse_negative;
  assign inverse_round = inverse_inexact & (negative ^ FAR);
  assign inverse = {1'b1, inverse_fraction};

  // both rounding increments as extra rows
  assign full = 25'(distance) * 25'(inverse)
              + (distance_round ? 25'(inverse) : 25'd0)
              + (inverse_round ? 25'(distance) : 25'd0)
              + 25'(distance_round & inverse_round);

  logic [11:0] kept;
  logic        lost;
  logic [1:0]  carry;

  always_comb begin
    if (full[24]) begin
      kept = full[24:13];
      lost = |full[12:0];
      carry = 2'd2;
    end else if (full[23]) begin
      kept = full[23:12];
      lost = |full[11:0];
      carry = 2'd1;
    end else begin
      kept = full[22:11];
      lost = |full[10:0];
      carry = 2'd0;
    end
  end

  // a zero distance leaves bit 11 clear, which marks a zero product
  always_ff @(posedge clk) begin
    product_negative <= negative;
    product_exponent <= {2'b00, distance_exponent} + {{2{inverse_power[7]}}, inverse_power} + {8'd0, carry};
    product <= kept;
    product_inexact <= lost;
  end

endmodule
