module ray_port #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             cfg_valid,
  input  logic             drain,
  input  logic             ray_valid,
  output logic             ray_ready,
  input  logic [7:0]       ray_id,
  input  logic [255:0]     ray_data,
  output logic             new_valid,
  output logic [7:0]       new_id,
  output logic [255:0]     new_ray,
  input  logic [LANES-1:0] new_write,
  output logic             idle
);

  logic full;
  logic held;
  logic ready;
  logic accept;
  logic written;
  logic full_next;

  assign accept = ray_valid && ready;
  assign written = |new_write;
  assign full_next = accept || (full && !written);

  // the register is empty whenever ready is high
  logic input_clk;

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (ready),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    new_id <= ray_id;
    new_ray <= ray_data;
  end

  // held: the id has stood for a cycle, so the lanes' row checks are current
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= 1'b0;
      held <= 1'b0;
    end else begin
      full <= full_next;
      held <= full && !written;
    end
  end

  // Ready is registered twice. The port's own flip-flop drives only the pin
  // and can stand beside it, while the copy serves the input register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      ray_ready <= 1'b0;
    end else begin
      ready <= !full_next && cfg_valid && !drain;
      ray_ready <= !full_next && cfg_valid && !drain;
    end
  end

  assign new_valid = full && held;

  // Idle is registered from the register's present state, as the lanes' idle is
  // from theirs, so a ray that moves into its lane is never missed by both.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= !full;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (accept) begin
        assert (32'(ray_id[7:6]) < LANES);
      end
      assert (!(written && !new_valid));
      assert ((new_write & (new_write - 1'b1)) == '0);
    end
  end

endmodule
