module result_port #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [LANES-1:0]       lane_valid,
  input  logic [LANES-1:0][5:0]  lane_row,
  input  logic [LANES-1:0][31:0] lane_t,
  input  logic [LANES-1:0]       lane_hit,
  input  logic [LANES-1:0]       lane_overflow,
  output logic [LANES-1:0]       lane_free,
  output logic                   result_valid,
  input  logic                   result_ready,
  output logic [7:0]             result_id,
  output logic [31:0]            result_t,
  output logic                   result_hit,
  output logic                   result_overflow,
  output logic [LANES-1:0]       taken_valid,
  output logic [5:0]             taken_row,
  output logic                   idle
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  // one finished ray a lane
  logic [LANES-1:0]       held_valid;
  logic [LANES-1:0][5:0]  held_row;
  logic [LANES-1:0][31:0] held_t;
  logic [LANES-1:0]       held_hit;
  logic [LANES-1:0]       held_overflow;

  // A finished ray passes a next register on its way to the output
  // register. The next register takes a ray only while empty, so no held
  // ray waits on result_ready, and the output register, fed from one
  // place, can stand at the pins.
  logic                 send_found;
  logic [LANE_BITS-1:0] send_lane;
  logic [LANE_BITS-1:0] send_last;
  logic [LANE_BITS-1:0] send_start;
  logic                 send;
  logic                 next_valid;
  logic [7:0]           next_id;
  logic [31:0]          next_t;
  logic                 next_hit;
  logic                 next_overflow;
  logic                 output_free;

  assign send_start = (send_last == LANE_BITS'(LANES - 1)) ? '0 : send_last + 1'b1;

  round_robin_pick #(
    .WIDTH      (LANES),
    .INDEX_BITS (LANE_BITS)
  ) u_send_pick (
    .request (held_valid),
    .start   (send_start),
    .found   (send_found),
    .index   (send_lane)
  );

  assign send = send_found && !next_valid;
  assign output_free = !result_valid || result_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_valid[lane]) begin
          held_valid[lane] <= 1'b1;
        end else if (send && send_lane == LANE_BITS'(lane)) begin
          held_valid[lane] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_valid[lane]) begin
        held_row[lane] <= lane_row[lane];
        held_t[lane] <= lane_t[lane];
        held_hit[lane] <= lane_hit[lane];
        held_overflow[lane] <= lane_overflow[lane];
      end
    end
  end

  assign lane_free = ~held_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      result_valid <= 1'b0;
      send_last <= '0;
    end else begin
      if (send) begin
        next_valid <= 1'b1;
        send_last <= send_lane;
      end else if (output_free) begin
        next_valid <= 1'b0;
      end
      if (output_free) begin
        result_valid <= next_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      next_id <= {2'(send_lane), held_row[send_lane]};
      next_t <= held_t[send_lane];
      next_hit <= held_hit[send_lane];
      next_overflow <= held_overflow[send_lane];
    end
    if (output_free && next_valid) begin
      result_id <= next_id;
      result_t <= next_t;
      result_hit <= next_hit;
      result_overflow <= next_overflow;
    end
  end

  // the ray's row is released the cycle after the cluster takes its result
  logic taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= 1'b0;
    end else begin
      taken <= result_valid && result_ready;
    end
  end

  logic [1:0] taken_lane;

  always_ff @(posedge clk) begin
    if (result_valid && result_ready) begin
      taken_lane <= result_id[7:6];
      taken_row <= result_id[5:0];
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      taken_valid[lane] = taken && taken_lane == 2'(lane);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= !result_valid && !next_valid && held_valid == '0 && !taken;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_valid[lane]) begin
          assert (!held_valid[lane]);
        end
      end
    end
  end

endmodule
