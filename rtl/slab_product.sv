module slab_product #(
  parameter bit UPPER = 1'b0
) (
  input  logic        clk,
  input  logic [11:0] distance,
  input  logic        distance_round,
  input  logic        distance_negative,
  input  logic [9:0]  distance_exponent,
  input  logic        inverse_negative,
  input  logic [7:0]  inverse_exponent,
  input  logic [10:0] inverse_fraction,
  input  logic        inverse_inexact,
  output logic        product_negative,
  output logic [9:0]  product_exponent,
  output logic [11:0] product,
  output logic        product_inexact
);

  // the inverse is rounded away from zero exactly when the product is
  logic        inverse_round;
  logic [11:0] inverse;
  logic [24:0] full;

  assign inverse_round = inverse_inexact & (distance_negative ^ UPPER);
  assign inverse = {1'b1, inverse_fraction};

  // (distance + distance_round) * (inverse + inverse_round), both increments as extra rows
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

  // a zero distance gives +0, kept below every other exponent
  always_ff @(posedge clk) begin
    if (distance[11]) begin
      product_negative <= distance_negative ^ inverse_negative;
      product_exponent <= distance_exponent + {2'b00, inverse_exponent} - 10'd127 + {8'd0, carry};
      product <= kept;
      product_inexact <= lost;
    end else begin
      product_negative <= 1'b0;
      product_exponent <= 10'h200;
      product <= 12'd0;
      product_inexact <= 1'b0;
    end
  end

endmodule
