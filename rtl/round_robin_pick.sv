module round_robin_pick #(
  parameter int WIDTH = 64,
  parameter int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]      request,
  input  logic [INDEX_BITS-1:0] start,
  output logic                  found,
  output logic [INDEX_BITS-1:0] index
);

  logic [WIDTH-1:0]      upper;
  logic                  upper_found;
  logic [INDEX_BITS-1:0] upper_index;
  logic [INDEX_BITS-1:0] lower_index;

  // requests at or after start
  always_comb begin
    for (int position = 0; position < WIDTH; position++) begin
      upper[position] = request[position] && (position >= int'(start));
    end
  end

  // lowest set bit of each half of the search
  always_comb begin
    upper_index = '0;
    lower_index = '0;
    for (int position = WIDTH - 1; position >= 0; position--) begin
      if (upper[position]) begin
        upper_index = INDEX_BITS'(position);
      end
      if (request[position]) begin
        lower_index = INDEX_BITS'(position);
      end
    end
  end

  assign upper_found = |upper;
  assign found = |request;
  assign index = upper_found ? upper_index : lower_index;

endmodule
