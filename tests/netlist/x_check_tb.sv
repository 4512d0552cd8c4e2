`timescale 1ns / 1ps

module x_check_tb;

  localparam int CHECK_CYCLES = 2000;
  localparam int ERROR_LIMIT = 20;

  // clocks at their functional periods, with unrelated phases

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic tck = 1'b0;

  initial begin
    #0.137;
    forever #0.5555 core_clk = ~core_clk;
  end

  initial begin
    #0.613;
    forever #1.0 fabric_clk = ~fabric_clk;
  end

  initial begin
    #3.71;
    forever #10.0 tck = ~tck;
  end

  // resets and idle inputs; functional use holds trst_n low

  logic         core_rst_n = 1'b1;
  logic         fabric_rst_n = 1'b1;
  logic         trst_n = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         ray_valid = 1'b0;
  logic [7:0]   ray_id = '0;
  logic [255:0] ray_data = '0;
  logic         result_ready = 1'b1;
  logic         node_req_ready = 1'b1;
  logic         node_rsp_valid = 1'b0;
  logic [6:0]   node_rsp_tag = '0;
  logic [511:0] node_rsp_data = '0;
  logic         leaf_req_ready = 1'b1;
  logic         leaf_rsp_valid = 1'b0;
  logic [7:0]   leaf_rsp_id = '0;
  logic         leaf_rsp_hit = 1'b0;
  logic [31:0]  leaf_rsp_t = '0;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [2:0]   hburst = '0;
  logic [3:0]   hprot = '0;
  logic [31:0]  hwdata = '0;
  logic         hready = 1'b1;
  logic [23:0]  scan_in = '0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;

  wire          tdo;
  wire          ray_ready;
  wire          result_valid;
  wire [7:0]    result_id;
  wire [31:0]   result_t;
  wire          result_hit;
  wire          result_overflow;
  wire          node_req_valid;
  wire [31:0]   node_req_addr;
  wire [6:0]    node_req_tag;
  wire          node_rsp_credit;
  wire          leaf_req_valid;
  wire [7:0]    leaf_req_id;
  wire [31:0]   leaf_req_addr;
  wire [3:0]    leaf_req_count;
  wire [255:0]  leaf_req_ray;
  wire          leaf_rsp_ready;
  wire          hreadyout;
  wire [31:0]   hrdata;
  wire          hresp;
  wire [23:0]   scan_out;

  rtu dut (.*);

  // control and data checks

  bit      checking = 1'b0;
  int      errors = 0;
  int      samples = 0;
  int      core_samples = 0;
  int      credit_cycles = 0;
  realtime ray_ready_rise = -1.0;
  int      unknown_data [string];
  int      unknown_scan_out = 0;

  task automatic report(input string name, input string value);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("X CHECK: %s is %s at %0.3f ns", name, value, $realtime);
    end
  endtask

  task automatic control(input string name, input logic value);
    samples++;
    if ($isunknown(value)) begin
      report(name, $sformatf("%b", value));
    end
  endtask

  // a data output may be unknown only while its valid is low
  task automatic data(input string name, input logic valid, input logic [255:0] value, input int width);
    logic [255:0] mask;
    mask = (width == 256) ? '1 : ((256'(1) << width) - 1);
    if (!$isunknown(value & mask)) begin
      return;
    end
    if (valid === 1'b1) begin
      report(name, $sformatf("unknown with its valid high (%h)", value & mask));
    end else begin
      unknown_data[name] = unknown_data.exists(name) ? unknown_data[name] + 1 : 1;
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      core_samples++;
      control("ray_ready", ray_ready);
      control("result_valid", result_valid);
      control("node_req_valid", node_req_valid);
      control("node_rsp_credit", node_rsp_credit);
      control("leaf_req_valid", leaf_req_valid);
      control("leaf_rsp_ready", leaf_rsp_ready);

      data("result_id", result_valid, 256'(result_id), 8);
      data("result_t", result_valid, 256'(result_t), 32);
      data("result_hit", result_valid, 256'(result_hit), 1);
      data("result_overflow", result_valid, 256'(result_overflow), 1);
      data("node_req_addr", node_req_valid, 256'(node_req_addr), 32);
      data("node_req_tag", node_req_valid, 256'(node_req_tag), 7);
      data("leaf_req_id", leaf_req_valid, 256'(leaf_req_id), 8);
      data("leaf_req_addr", leaf_req_valid, 256'(leaf_req_addr), 32);
      data("leaf_req_count", leaf_req_valid, 256'(leaf_req_count), 4);
      data("leaf_req_ray", leaf_req_valid, leaf_req_ray, 256);

      if (node_rsp_credit === 1'b1) begin
        credit_cycles++;
      end
      if (ray_ready === 1'b1 && ray_ready_rise < 0.0) begin
        ray_ready_rise = $realtime;
      end
      if ($isunknown(scan_out)) begin
        unknown_scan_out++;
      end
    end
  end

  // no transfer is started, so hrdata is never in a read data phase
  always @(negedge fabric_clk) begin
    if (checking) begin
      control("hreadyout", hreadyout);
      control("hresp", hresp);
      data("hrdata", 1'b0, 256'(hrdata), 32);
    end
  end

  // tdo changes on the falling edge of tck
  always @(posedge tck) begin
    if (checking) begin
      control("tdo", tdo);
    end
  end

  // the check starts a few cycles into the reset, once the synchronous resets have acted

  initial begin
    int      core_reset_cycles;
    int      fabric_reset_cycles;
    realtime checked_from;
    realtime released;

    if (!$value$plusargs("core_reset_cycles=%d", core_reset_cycles)) begin
      core_reset_cycles = 32;
    end
    if (!$value$plusargs("fabric_reset_cycles=%d", fabric_reset_cycles)) begin
      fabric_reset_cycles = 16;
    end
    $display("x check: core reset %0d cycles, fabric reset %0d cycles, trst_n low, window %0d core cycles",
             core_reset_cycles, fabric_reset_cycles, CHECK_CYCLES);

    // resets fall after time zero, so that asynchronous resets see an edge
    #0.01;
    if (core_reset_cycles > 0) begin
      core_rst_n = 1'b0;
    end
    if (fabric_reset_cycles > 0) begin
      fabric_rst_n = 1'b0;
    end
    fork
      begin
        repeat (core_reset_cycles) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (fabric_reset_cycles) @(posedge fabric_clk);
        @(negedge fabric_clk);
        fabric_rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge core_clk);
        @(posedge fabric_clk);
        checked_from = $realtime;
        checking = 1'b1;
      end
    join
    released = $realtime;

    repeat (CHECK_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    checking = 1'b0;

    $display("x check: resets released by %0.3f ns, window %0.3f to %0.3f ns, %0d samples of 9 control outputs",
             released, checked_from, $realtime, samples);
    $display("x check: node_rsp_credit high in %0d cycles, ray_ready rose at %0.3f ns", credit_cycles,
             ray_ready_rise);
    foreach (unknown_data[name]) begin
      $display("x check: %s unknown in %0d samples, all with its valid low", name, unknown_data[name]);
    end
    $display("x check: scan_out unknown in %0d of %0d core cycles (not checked in functional use)",
             unknown_scan_out, core_samples);
    if (errors == 0 && samples > 0) begin
      $display("X CHECK PASSED");
    end else begin
      $error("X CHECK FAILED: %0d unknown control samples", errors);
    end
    $finish;
  end

endmodule
