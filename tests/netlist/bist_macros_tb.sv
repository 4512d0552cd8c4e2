`timescale 1ns / 1ps

module bist_macros_tb;

  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam int STATUS_READS = 20;
  localparam realtime TIME_LIMIT = 100_000.0;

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

  // resets and idle inputs; every port is ready, so an idle unit stays idle

  logic         core_rst_n = 1'b1;
  logic         fabric_rst_n = 1'b1;
  logic         trst_n = 1'b1;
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

  wire          tms;
  wire          tdi;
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

  tap_driver u_tap (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo)
  );

  // TAP access

  task automatic read_status(output logic [28:0] status);
    logic [63:0] captured;
    u_tap.instruction(IR_BIST_STATUS);
    u_tap.shift_dr(64'h0, 29, captured);
    status = captured[28:0];
  endtask

  task automatic write_start(input logic value);
    logic [63:0] captured;
    u_tap.instruction(IR_BIST_CTRL);
    u_tap.shift_dr({63'b0, value}, 1, captured);
  endtask

  // the python driver decodes the fields from the printed status words

  initial begin
    #(TIME_LIMIT);
    $error("BIST MACROS TIMEOUT at %0.3f ns", $realtime);
    $finish;
  end

  initial begin
    logic [28:0] status;
    logic        seen;
    int          reads;

    // power-up resets of 16 cycles of their own clocks, and a trst_n pulse
    #0.01;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    trst_n = 1'b0;
    fork
      begin
        repeat (16) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (16) @(posedge fabric_clk);
        @(negedge fabric_clk);
        fabric_rst_n = 1'b1;
      end
      begin
        repeat (2) @(posedge tck);
        @(negedge tck);
        trst_n = 1'b1;
      end
    join
    $display("bist macros: resets released by %0.3f ns", $realtime);

    // Test-Logic-Reset to Run-Test/Idle
    u_tap.step(1'b0, 1'b0, seen);

    read_status(status);
    $display("bist macros: status before start %b", status);

    write_start(1'b1);
    $display("bist macros: start bit updated at %0.3f ns", u_tap.update_time);

    reads = 0;
    do begin
      read_status(status);
      reads++;
    end while (status[0] !== 1'b1 && reads < STATUS_READS);
    $display("bist macros: status after %0d reads %b", reads, status);

    write_start(1'b0);
    $display("bist macros: tap driver errors %0d, end at %0.3f ns", u_tap.errors, $realtime);
    if (u_tap.errors != 0) begin
      $error("BIST MACROS TAP ERRORS");
    end
    $finish;
  end

endmodule
