`timescale 1ns / 1ps

module ahb_master (
  input  logic        clk,
  input  logic        rst_n,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  input  logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  localparam int SLOTS = 64;
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  int          errors = 0;
  int          issued = 0;
  int          started = 0;
  int          completed = 0;
  logic        slot_sel [SLOTS];
  logic [1:0]  slot_trans [SLOTS];
  logic        slot_write [SLOTS];
  logic [11:0] slot_addr [SLOTS];
  logic [2:0]  slot_size [SLOTS];
  logic [31:0] slot_wdata [SLOTS];
  logic        slot_resp [SLOTS];
  logic [31:0] slot_rdata [SLOTS];
  int          slot_waits [SLOTS];
  realtime     slot_sampled [SLOTS];
  logic        address_active = 1'b0;
  int          address_ticket = 0;
  logic        data_active = 1'b0;
  int          data_ticket = 0;
  int          data_waits = 0;
  logic        error_first = 1'b0;
  int          reset_edges = 0;
  logic        reset_seen = 1'b0;

  initial begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_sel[slot] = 1'b0;
      slot_trans[slot] = IDLE;
      slot_write[slot] = 1'b0;
      slot_addr[slot] = '0;
      slot_size[slot] = '0;
      slot_wdata[slot] = '0;
      slot_resp[slot] = 1'b0;
      slot_rdata[slot] = '0;
      slot_waits[slot] = 0;
      slot_sampled[slot] = 0.0;
    end
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = '0;
    hprot = 4'b0011;
    hwdata = '0;
  end

  task automatic fail(input string message);
    errors++;
    $display("%t ERROR ahb: %s", $realtime, message);
  endtask

  // hreadyout is high from the moment fabric_rst_n falls
  always @(negedge rst_n) begin
    #0.05;
    if (!rst_n && hready !== 1'b1) begin
      fail("hreadyout low just after fabric_rst_n fell");
    end
  end

  // address and data phases, pipelined
  always @(posedge clk) begin
    // hresp is judged once a reset has acted; before that it holds whatever its register powered up with
    if (rst_n || reset_edges > 0) begin
      reset_seen = 1'b1;
    end
    if (!rst_n && hready !== 1'b1) begin
      fail($sformatf("hreadyout low at fabric_clk edge %0d of a fabric reset", reset_edges + 1));
    end
    reset_edges = rst_n ? 0 : reset_edges + 1;
    if (reset_seen && error_first && !(hready && hresp)) begin
      fail("ERROR response not two cycles long");
    end
    if (reset_seen && hready && hresp && !error_first) begin
      fail("ERROR response without its first cycle");
    end
    error_first = reset_seen && !hready && hresp;

    if (hready) begin
      if (data_active) begin
        slot_resp[data_ticket % SLOTS] = hresp;
        slot_rdata[data_ticket % SLOTS] = hrdata;
        slot_waits[data_ticket % SLOTS] = data_waits;
        completed = data_ticket + 1;
      end
      data_active = address_active;
      data_ticket = address_ticket;
      if (address_active) begin
        slot_sampled[address_ticket % SLOTS] = $realtime;
      end
      data_waits = 0;
      if (address_active && slot_write[address_ticket % SLOTS]) begin
        hwdata <= slot_wdata[address_ticket % SLOTS];
      end
      if (started < issued) begin
        address_active = 1'b1;
        address_ticket = started;
        hsel <= slot_sel[started % SLOTS];
        htrans <= slot_trans[started % SLOTS];
        hwrite <= slot_write[started % SLOTS];
        haddr <= slot_addr[started % SLOTS];
        hsize <= slot_size[started % SLOTS];
        started++;
      end else begin
        address_active = 1'b0;
        hsel <= 1'b0;
        htrans <= IDLE;
        hwrite <= 1'b0;
      end
    end else if (data_active) begin
      data_waits++;
    end
  end

  task automatic post(input logic sel, input logic [1:0] trans, input logic write, input logic [11:0] addr,
                      input logic [2:0] size, input logic [31:0] wdata, output int ticket);
    ticket = issued;
    slot_sel[ticket % SLOTS] = sel;
    slot_trans[ticket % SLOTS] = trans;
    slot_write[ticket % SLOTS] = write;
    slot_addr[ticket % SLOTS] = addr;
    slot_size[ticket % SLOTS] = size;
    slot_wdata[ticket % SLOTS] = wdata;
    issued++;
  endtask

  task automatic collect(input int ticket, output logic resp, output logic [31:0] rdata, output int waits);
    while (completed <= ticket) begin
      @(posedge clk);
    end
    resp = slot_resp[ticket % SLOTS];
    rdata = slot_rdata[ticket % SLOTS];
    waits = slot_waits[ticket % SLOTS];
  endtask

  // the edge at which the slave sampled the transfer's address phase
  function automatic realtime sampled_at(input int ticket);
    return slot_sampled[ticket % SLOTS];
  endfunction

  task automatic write(input logic [11:0] addr, input logic [31:0] data, input logic expect_error = 1'b0,
                       input logic [2:0] size = 3'd2);
    int          ticket;
    logic        resp;
    logic [31:0] rdata;
    int          waits;
    post(1'b1, NONSEQ, 1'b1, addr, size, data, ticket);
    collect(ticket, resp, rdata, waits);
    if (resp != expect_error) begin
      fail($sformatf("write of %08h to %03h (size %0d) gave %s", data, addr, size, resp ? "ERROR" : "OKAY"));
    end
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data, input logic expect_error = 1'b0,
                      input logic [2:0] size = 3'd2);
    int   ticket;
    logic resp;
    int   waits;
    post(1'b1, NONSEQ, 1'b0, addr, size, 32'h0, ticket);
    collect(ticket, resp, data, waits);
    if (resp != expect_error) begin
      fail($sformatf("read of %03h (size %0d) gave %s", addr, size, resp ? "ERROR" : "OKAY"));
    end
    if (!resp && waits != 0) begin
      fail($sformatf("read of %03h took %0d wait states", addr, waits));
    end
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    read(addr, data);
    if (data !== expected) begin
      fail($sformatf("register %03h reads %08h, expected %08h", addr, data, expected));
    end
  endtask

endmodule
