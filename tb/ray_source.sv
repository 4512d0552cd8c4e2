`timescale 1ns / 1ps

module ray_source #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  output logic         ray_valid,
  input  logic         ray_ready,
  output logic [7:0]   ray_id,
  output logic [255:0] ray_data,
  input  logic         result_valid,
  input  logic         result_ready,
  input  logic [7:0]   result_id
);

  localparam int RAY_TABLE = 1024;
  localparam int IDS = 256;

  logic [255:0] rays [RAY_TABLE];

  // settings
  logic         enable = 1'b0;
  int           next_ray = 0;
  int           last_ray = 0;
  int           gap_percent = 0;
  int           reuse_percent = 0;
  int           lane_mask = 15;
  logic         lowest_row = 1'b0;
  int           force_id = -1;

  // state
  int           errors = 0;
  int           offer_index = 0;
  int           sent = 0;
  int unsigned  random_state = 32'h2545_f491;
  int           in_flight [IDS];
  int           next_row [4];
  int           last_lane = 0;

  initial begin
    for (int id = 0; id < IDS; id++) begin
      in_flight[id] = 0;
    end
    for (int lane = 0; lane < 4; lane++) begin
      next_row[lane] = 0;
    end
    ray_valid = 1'b0;
    ray_id = '0;
    ray_data = '0;
  end

  task automatic load(input string file);
    $readmemh(file, rays);
  endtask

  task automatic seed(input int unsigned value);
    random_state = value ^ 32'hc2b2_ae35;
    if (random_state == 0) begin
      random_state = 1;
    end
  endtask

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic holding();
    for (int id = 0; id < IDS; id++) begin
      if (in_flight[id] > 1) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // round robin over lanes, then over the rows of the lane or from row 0
  function automatic int free_id();
    int lane;
    int row;
    for (int step = 1; step <= 4; step++) begin
      lane = (last_lane + step) % 4;
      if (lane < LANES && lane_mask[lane]) begin
        for (int count = 0; count < 64; count++) begin
          row = lowest_row ? count : (next_row[lane] + count) % 64;
          if (in_flight[lane * 64 + row] == 0) begin
            last_lane = lane;
            next_row[lane] = (row + 1) % 64;
            return lane * 64 + row;
          end
        end
      end
    end
    return -1;
  endfunction

  function automatic int busy_id();
    int start;
    int id;
    start = int'(next_random() % unsigned'(LANES * 64));
    for (int count = 0; count < LANES * 64; count++) begin
      id = (start + count) % (LANES * 64);
      if (in_flight[id] == 1) begin
        return id;
      end
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    int id;

    if (!rst_n) begin
      // a core reset drops every ray in flight; an offered ray stays offered
      for (int index = 0; index < IDS; index++) begin
        in_flight[index] = 0;
      end
    end else begin
      if (result_valid && result_ready && in_flight[result_id] > 0) begin
        in_flight[result_id]--;
      end
      if (ray_valid && ray_ready) begin
        in_flight[ray_id]++;
        sent++;
        ray_valid <= 1'b0;
      end
    end

    if (!(ray_valid && !(ray_ready && rst_n)) && enable && next_ray < last_ray
        && int'(next_random() % 100) >= gap_percent) begin
      id = force_id;
      if (id < 0 && reuse_percent > 0 && int'(next_random() % 100) < reuse_percent && !holding()) begin
        id = busy_id();
      end
      if (id < 0) begin
        id = free_id();
      end
      force_id = -1;
      if (id >= 0) begin
        ray_valid <= 1'b1;
        ray_id <= 8'(id);
        ray_data <= rays[next_ray];
        offer_index <= next_ray;
        next_ray++;
      end
    end
  end

endmodule
