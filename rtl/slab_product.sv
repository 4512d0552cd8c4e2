module slab_product #(
  parameter int FRACTION_BITS = 7,
  parameter int WINDOW = 18,
  parameter int LEADING_BITS = $clog2(WINDOW + 1),
  parameter bit FAR = 1'b0
) (
  input  logic                          clk,
  input  logic [WINDOW - 1:0]           magnitude,
  input  logic [LEADING_BITS - 1:0]     leading,
  input  logic [LEADING_BITS - 1:0]     trailing,
  input  logic                          round_up,
  input  logic                          distance_negative,
  input  logic [7:0]                    exponent,
  input  logic                          inverse_negative,
  input  logic [7:0]                    inverse_power,
  input  logic [FRACTION_BITS - 1:0]    inverse_fraction,
  input  logic                          inverse_inexact,
  output logic                          product_negative,
  output logic [9:0]                    product_exponent,
  output logic [FRACTION_BITS:0]        product,
  output logic                          product_inexact
);

  localparam int SIGNIFICAND = FRACTION_BITS + 1;
  localparam int FULL = 2 * SIGNIFICAND + 1;

  // distance normalized to the reduced significand
  logic [WINDOW - 1:0]      normalized;
  logic [SIGNIFICAND - 1:0] distance;
  logic [7:0]               distance_exponent;

  assign normalized = magnitude << leading;
  assign distance = normalized[WINDOW - 1 -: SIGNIFICAND];
  assign distance_exponent = exponent - 8'(leading);

  // an inexact distance rounds up when round_up asks
  logic distance_round;

  assign distance_round = round_up
                        & ({1'b0, leading} + {1'b0, trailing} < (LEADING_BITS + 1)'(WINDOW - SIGNIFICAND));

  // Near products round down and far ones up. The inverse is rounded away from
  // zero when the product is.
  logic                     negative;
  logic                     inverse_round;
  logic [SIGNIFICAND - 1:0] inverse;
  logic [FULL - 1:0]        full;

  assign negative = distance_negative ^ inverse_negative;
  assign inverse_round = inverse_inexact & (negative ^ FAR);
  assign inverse = {1'b1, inverse_fraction};

  // both rounding increments as extra rows
  assign full = FULL'(distance) * FULL'(inverse)
              + (distance_round ? FULL'(inverse) : '0)
              + (inverse_round ? FULL'(distance) : '0)
              + FULL'(distance_round & inverse_round);

  logic [SIGNIFICAND - 1:0] kept;
  logic                     lost;
  logic [1:0]               carry;

  always_comb begin
    if (full[FULL - 1]) begin
      kept = full[FULL - 1 -: SIGNIFICAND];
      lost = |full[FULL - 1 - SIGNIFICAND:0];
      carry = 2'd2;
    end else if (full[FULL - 2]) begin
      kept = full[FULL - 2 -: SIGNIFICAND];
      lost = |full[FULL - 2 - SIGNIFICAND:0];
      carry = 2'd1;
    end else begin
      kept = full[FULL - 3 -: SIGNIFICAND];
      lost = |full[FULL - 3 - SIGNIFICAND:0];
      carry = 2'd0;
    end
  end

  // a zero distance leaves the top bit clear, which marks a zero product
  always_ff @(posedge clk) begin
    product_negative <= negative;
    product_exponent <= {2'b00, distance_exponent} + {{2{inverse_power[7]}}, inverse_power} + {8'd0, carry};
    product <= kept;
    product_inexact <= lost;
  end

endmodule
