`timescale 1ns / 1ps

module ahb_regs_tb #(
  parameter int LANES = 3
);

  localparam real FABRIC_PERIOD = 2.0;
  localparam real DRIVE_DELAY = 0.2;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_NODE_BASE = 12'h004;
  localparam logic [11:0] ADDR_LEAF_BASE = 12'h008;
  localparam logic [11:0] ADDR_ROOT_INDEX = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_CONFIG = 12'h014;

  // credits after reset as the top level sets them, and CONFIG with its lane,
  // credit and memory counts
  localparam int CREDITS = (LANES > 3) ? 10 : 8;
  localparam logic [31:0] CONFIG_VALUE = (LANES > 3) ? 32'h000C_0A04 : 32'h0009_0803;

  logic        fabric_clk;
  logic        core_clk;
  logic        fabric_rst_n;
  logic        core_rst_n;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic [31:6] cfg_node_base;
  logic [31:6] cfg_leaf_base;
  logic [23:0] cfg_root_index;
  logic        cfg_valid;

  int passed = 0;
  int failed = 0;

  ahb_regs #(
    .LANES   (LANES),
    .CREDITS (CREDITS)
  ) dut (
    .fabric_clk     (fabric_clk),
    .fabric_rst_n   (fabric_rst_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .test_mode      (1'b0),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hburst         (3'd0),
    .hprot          (4'd3),
    .hwdata         (hwdata),
    .hready         (hready),
    .hreadyout      (hreadyout),
    .hrdata         (hrdata),
    .hresp          (hresp),
    .cfg_node_base  (cfg_node_base),
    .cfg_leaf_base  (cfg_leaf_base),
    .cfg_root_index (cfg_root_index),
    .cfg_valid      (cfg_valid)
  );

  // single slave on the bus
  assign hready = hreadyout;

  initial begin
    fabric_clk = 1'b0;
    forever #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;
  end

  // the last part of the test slows the core clock below the fabric clock
  real core_period = 1.111;

  initial begin
    core_clk = 1'b0;
    #0.37;
    forever #(core_period / 2) core_clk = ~core_clk;
  end

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // hreadyout is high from the moment fabric_rst_n falls, so every edge in reset samples it high
  int ready_low_in_reset = 0;

  always @(negedge fabric_rst_n) begin
    #0.05;
    if (!fabric_rst_n && hreadyout !== 1'b1) begin
      ready_low_in_reset++;
      $display("%0t: hreadyout low just after fabric_rst_n fell", $time);
    end
  end

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n && hreadyout !== 1'b1) begin
      ready_low_in_reset++;
      $display("%0t: hreadyout low at a fabric_clk edge with fabric_rst_n low", $time);
    end
  end

  // core-side log of applied values
  int          applied_count;
  logic [31:0] applied_node [$];
  logic [31:0] applied_leaf [$];
  logic [31:0] applied_root [$];
  string       applied_any [$];
  logic [31:6] previous_node;
  logic [31:6] previous_leaf;
  logic [23:0] previous_root;

  always @(posedge core_clk) begin
    if (core_rst_n && cfg_node_base != previous_node) begin
      applied_node.push_back({cfg_node_base, 6'd0});
      applied_any.push_back($sformatf("node %08h", {cfg_node_base, 6'd0}));
    end
    if (core_rst_n && cfg_leaf_base != previous_leaf) begin
      applied_leaf.push_back({cfg_leaf_base, 6'd0});
      applied_any.push_back($sformatf("leaf %08h", {cfg_leaf_base, 6'd0}));
    end
    if (core_rst_n && cfg_root_index != previous_root) begin
      applied_root.push_back({8'd0, cfg_root_index});
      applied_any.push_back($sformatf("root %08h", {8'd0, cfg_root_index}));
    end
    previous_node <= cfg_node_base;
    previous_leaf <= cfg_leaf_base;
    previous_root <= cfg_root_index;
  end

  // pipelined AHB-Lite master
  localparam int MAX_TRANSFERS = 8;

  int          count;
  logic        t_write [MAX_TRANSFERS];
  logic [11:0] t_addr  [MAX_TRANSFERS];
  logic [2:0]  t_size  [MAX_TRANSFERS];
  logic [31:0] t_wdata [MAX_TRANSFERS];
  logic [31:0] t_rdata [MAX_TRANSFERS];
  logic        t_resp  [MAX_TRANSFERS];
  int          t_waits [MAX_TRANSFERS];
  bit          t_error_first [MAX_TRANSFERS];

  task automatic bus_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = '0;
    hwrite = 1'b0;
    hsize = 3'd2;
  endtask

  task automatic present(input int index);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = t_addr[index];
    hwrite = t_write[index];
    hsize = t_size[index];
  endtask

  // Runs transfers 0 .. count-1 back to back. Starts right after a rising edge
  // and returns right after the rising edge that ends the last data phase.
  task automatic run_transfers();
    int address_index;
    int data_index;
    bit ready;
    address_index = 0;
    data_index = -1;
    for (int i = 0; i < count; i++) begin
      t_waits[i] = 0;
      t_error_first[i] = 1'b0;
    end
    present(0);
    forever begin
      @(negedge fabric_clk);
      ready = hreadyout;
      if (data_index >= 0) begin
        if (!ready) begin
          t_waits[data_index]++;
          if (hresp) begin
            t_error_first[data_index] = 1'b1;
          end
        end else begin
          t_rdata[data_index] = hrdata;
          t_resp[data_index] = hresp;
        end
      end
      @(posedge fabric_clk);
      #(DRIVE_DELAY);
      if (ready) begin
        if (address_index < count) begin
          data_index = address_index;
          hwdata = t_wdata[address_index];
          address_index++;
        end else begin
          data_index = -1;
        end
        if (address_index < count) begin
          present(address_index);
        end else begin
          bus_idle();
        end
      end
      if (data_index < 0 && address_index >= count) begin
        break;
      end
    end
  endtask

  task automatic set_transfer(input int index, input logic write, input logic [11:0] addr, input logic [31:0] data);
    t_write[index] = write;
    t_addr[index] = addr;
    t_size[index] = 3'd2;
    t_wdata[index] = data;
  endtask

  task automatic write_word(input logic [11:0] addr, input logic [31:0] data, output int waits, output logic resp);
    count = 1;
    t_write[0] = 1'b1;
    t_addr[0] = addr;
    t_size[0] = 3'd2;
    t_wdata[0] = data;
    run_transfers();
    waits = t_waits[0];
    resp = t_resp[0];
  endtask

  task automatic read_word(input logic [11:0] addr, output logic [31:0] data, output logic resp);
    count = 1;
    t_write[0] = 1'b0;
    t_addr[0] = addr;
    t_size[0] = 3'd2;
    t_wdata[0] = 32'hDEAD_BEEF;
    run_transfers();
    data = t_rdata[0];
    resp = t_resp[0];
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    logic        resp;
    read_word(addr, data, resp);
    check(resp == 1'b0 && data == expected, $sformatf("%s: read %03h gave %08h resp %b, expected %08h", what, addr, data, resp, expected));
  endtask

  task automatic expect_error(input logic write, input logic [11:0] addr, input logic [2:0] size, input string what);
    count = 1;
    t_write[0] = write;
    t_addr[0] = addr;
    t_size[0] = size;
    t_wdata[0] = 32'hFFFF_FFFF;
    run_transfers();
    check(t_resp[0] == 1'b1 && t_waits[0] == 1 && t_error_first[0], $sformatf("%s: two-cycle ERROR (resp %b, waits %0d)", what, t_resp[0], t_waits[0]));
  endtask

  task automatic wait_idle(input string what);
    int cycles;
    logic [31:0] data;
    logic        resp;
    cycles = 0;
    do begin
      read_word(ADDR_STATUS, data, resp);
      cycles++;
    end while (data[0] && cycles < 200);
    check(data == 32'd0, $sformatf("%s: PENDING falls", what));
  endtask

  task automatic wait_core(input logic [31:0] node, input logic [31:0] leaf, input logic [31:0] root, input string what);
    int cycles;
    cycles = 0;
    while (!(cfg_valid && {cfg_node_base, 6'd0} == node && {cfg_leaf_base, 6'd0} == leaf && {8'd0, cfg_root_index} == root) && cycles < 400) begin
      @(posedge core_clk);
      cycles++;
    end
    // let the log see the last change
    repeat (2) @(posedge core_clk);
    check(cycles < 400, $sformatf("%s: core copy %08h %08h %08h valid %b, expected %08h %08h %08h", what, {cfg_node_base, 6'd0}, {cfg_leaf_base, 6'd0}, {8'd0, cfg_root_index}, cfg_valid, node, leaf, root));
  endtask

  task automatic pulse_fabric_reset(input int low_cycles);
    @(posedge fabric_clk);
    #(DRIVE_DELAY);
    fabric_rst_n = 1'b0;
    repeat (low_cycles) @(posedge fabric_clk);
    #(DRIVE_DELAY);
    fabric_rst_n = 1'b1;
  endtask

  logic [31:0] data;
  logic        resp;
  int          waits;

  initial begin
    // falling reset edges, which a two-state simulator needs to see the asynchronous reset
    fabric_rst_n = 1'b1;
    core_rst_n = 1'b1;
    hwdata = '0;
    bus_idle();
    #0.1;
    fabric_rst_n = 1'b0;
    core_rst_n = 1'b0;

    // power-up: both resets, slave ready while held
    repeat (3) @(posedge fabric_clk);
    #(DRIVE_DELAY);
    check(hreadyout == 1'b1 && hresp == 1'b0, "hreadyout high and OKAY during reset");
    repeat (5) @(posedge fabric_clk);
    #(DRIVE_DELAY);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    repeat (4) @(posedge fabric_clk);
    #(DRIVE_DELAY);
    wait_core(32'h0, 32'h0, 32'h0, "reload after power-up");
    wait_idle("power-up");

    // reset values
    expect_read(ADDR_ID, 32'h5254_5502, "ID");
    expect_read(ADDR_CONFIG, CONFIG_VALUE, "CONFIG");
    expect_read(ADDR_NODE_BASE, 32'h0, "NODE_BASE reset");
    expect_read(ADDR_LEAF_BASE, 32'h0, "LEAF_BASE reset");
    expect_read(ADDR_ROOT_INDEX, 32'h0, "ROOT_INDEX reset");
    expect_read(ADDR_STATUS, 32'h0, "STATUS reset");

    // writes reach the core
    write_word(ADDR_NODE_BASE, 32'h1234_5678, waits, resp);
    check(waits == 0 && resp == 1'b0, "NODE_BASE write with no wait state");
    expect_read(ADDR_STATUS, 32'h1, "PENDING right after a write");
    expect_read(ADDR_NODE_BASE, 32'h1234_5640, "NODE_BASE read back, bits 5:0 zero");
    write_word(ADDR_LEAF_BASE, 32'hFEDC_BA98, waits, resp);
    write_word(ADDR_ROOT_INDEX, 32'hFFAB_CDEF, waits, resp);
    expect_read(ADDR_ROOT_INDEX, 32'h00AB_CDEF, "ROOT_INDEX bits 31:24 read 0");
    expect_read(ADDR_LEAF_BASE, 32'hFEDC_BA80, "LEAF_BASE read back");
    wait_core(32'h1234_5640, 32'hFEDC_BA80, 32'h00AB_CDEF, "three writes applied");
    wait_idle("after three writes");

    // back to back: write, write, read STATUS, read the register just written
    applied_node.delete();
    count = 4;
    set_transfer(0, 1'b1, ADDR_NODE_BASE, 32'h0000_1000);
    set_transfer(1, 1'b1, ADDR_NODE_BASE, 32'h0000_2000);
    set_transfer(2, 1'b0, ADDR_STATUS, 32'h0);
    set_transfer(3, 1'b0, ADDR_NODE_BASE, 32'h0);
    run_transfers();
    check(t_waits[0] == 0, "first write without wait states");
    check(t_waits[1] > 0, $sformatf("second write waits while PENDING (%0d wait states)", t_waits[1]));
    check(t_waits[2] == 0 && t_rdata[2] == 32'h1, "STATUS read in the next data phase shows PENDING");
    check(t_waits[3] == 0 && t_rdata[3] == 32'h0000_2000, "read after write returns the new value");
    wait_core(32'h0000_2000, 32'hFEDC_BA80, 32'h00AB_CDEF, "back-to-back writes applied");
    check(applied_node.size() == 2 && applied_node[0] == 32'h0000_1000 && applied_node[1] == 32'h0000_2000, "core applies both values in the order written");

    // idle and busy transfers
    @(posedge fabric_clk);
    #(DRIVE_DELAY);
    hsel = 1'b1;
    htrans = 2'b01;
    hwrite = 1'b1;
    haddr = ADDR_NODE_BASE;
    hwdata = 32'h7777_7777;
    @(posedge fabric_clk);
    #(DRIVE_DELAY);
    bus_idle();
    @(negedge fabric_clk);
    check(hreadyout == 1'b1 && hresp == 1'b0, "BUSY transfer answered OKAY");
    expect_read(ADDR_NODE_BASE, 32'h0000_2000, "BUSY transfer writes nothing");

    // errors
    expect_error(1'b0, ADDR_ID, 3'd1, "halfword read");
    expect_error(1'b1, ADDR_NODE_BASE, 3'd0, "byte write");
    expect_error(1'b1, ADDR_ID, 3'd2, "write to ID");
    expect_error(1'b1, ADDR_STATUS, 3'd2, "write to STATUS");
    expect_error(1'b1, ADDR_CONFIG, 3'd2, "write to CONFIG");
    expect_read(ADDR_CONFIG, CONFIG_VALUE, "CONFIG after a write to it");
    expect_error(1'b0, ADDR_CONFIG, 3'd0, "byte read of CONFIG");
    expect_error(1'b0, 12'h018, 3'd2, "read past the map");
    expect_error(1'b0, 12'h01C, 3'd2, "read at the last select past the map");
    expect_error(1'b1, 12'h018, 3'd2, "write past the map");
    expect_error(1'b0, 12'h034, 3'd2, "read of an alias of CONFIG");
    expect_error(1'b1, 12'h104, 3'd2, "write to an alias");
    expect_error(1'b0, 12'h006, 3'd2, "unaligned read");
    expect_read(ADDR_NODE_BASE, 32'h0000_2000, "failed writes change nothing");
    count = 2;
    set_transfer(0, 1'b1, ADDR_STATUS, 32'h1);
    set_transfer(1, 1'b0, ADDR_LEAF_BASE, 32'h0);
    run_transfers();
    check(t_resp[0] && t_error_first[0] && !t_resp[1] && t_rdata[1] == 32'hFEDC_BA80, "read right after an ERROR is served");
    count = 2;
    set_transfer(0, 1'b1, ADDR_CONFIG, 32'hFFFF_FFFF);
    set_transfer(1, 1'b0, ADDR_CONFIG, 32'h0);
    run_transfers();
    check(t_resp[0] && t_error_first[0] && !t_resp[1] && t_waits[1] == 0 && t_rdata[1] == CONFIG_VALUE, $sformatf("CONFIG read right after a write to it gives %08h", t_rdata[1]));

    // core reset alone keeps the registers and reloads them
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b0;
    repeat (2) @(posedge core_clk);
    #0.1;
    check(cfg_valid == 1'b0 && cfg_node_base == '0 && cfg_root_index == '0, "core reset clears the core copy");
    repeat (20) @(posedge core_clk);
    write_word(ADDR_ROOT_INDEX, 32'h0000_0042, waits, resp);
    check(waits < 4 && resp == 1'b0, $sformatf("write during core reset completes (%0d wait states)", waits));
    write_word(ADDR_ROOT_INDEX, 32'h0000_0043, waits, resp);
    check(waits < 4 && resp == 1'b0, $sformatf("second write during core reset completes (%0d wait states)", waits));
    check(cfg_valid == 1'b0, "cfg_valid low while the core is in reset");
    expect_read(ADDR_NODE_BASE, 32'h0000_2000, "core reset leaves NODE_BASE");
    expect_read(ADDR_CONFIG, CONFIG_VALUE, "CONFIG while the core is in reset");
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    wait_core(32'h0000_2000, 32'hFEDC_BA80, 32'h0000_0043, "reload after a core reset");
    wait_idle("after the reload");

    // write right after a core reset release waits for the reload and lands last
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b0;
    repeat (3) @(posedge core_clk);
    #0.1;
    applied_any.delete();
    core_rst_n = 1'b1;
    repeat (6) @(posedge fabric_clk);
    #(DRIVE_DELAY);
    write_word(ADDR_LEAF_BASE, 32'h0BAD_F000, waits, resp);
    check(waits > 0, $sformatf("write during the reload waits (%0d wait states)", waits));
    wait_core(32'h0000_2000, 32'h0BAD_F000, 32'h0000_0043, "write during the reload applied");
    repeat (100) @(posedge core_clk);
    check(applied_any.size() >= 4 && applied_any[applied_any.size() - 1] == "leaf 0badf000", $sformatf("write applied after the whole reload (%p)", applied_any));
    wait_idle("after the write during the reload");

    // core reset in the middle of a handshake
    for (int offset = 0; offset < 6; offset++) begin
      write_word(ADDR_NODE_BASE, 32'h0100_0000 + offset * 64, waits, resp);
      repeat (offset) @(posedge core_clk);
      #0.1;
      core_rst_n = 1'b0;
      repeat (3) @(posedge core_clk);
      #0.1;
      core_rst_n = 1'b1;
      wait_core(32'h0100_0000 + offset * 64, 32'h0BAD_F000, 32'h0000_0043, $sformatf("core reset %0d core cycles into a handshake", offset));
      wait_idle("after the core reset");
    end

    // fabric reset alone leaves the core copy
    pulse_fabric_reset(3);
    repeat (4) @(posedge fabric_clk);
    #(DRIVE_DELAY);
    expect_read(ADDR_NODE_BASE, 32'h0, "fabric reset clears NODE_BASE");
    expect_read(ADDR_ROOT_INDEX, 32'h0, "fabric reset clears ROOT_INDEX");
    check(cfg_valid && {cfg_node_base, 6'd0} == 32'h0100_0140 && cfg_root_index == 24'h43, "fabric reset leaves the core copy");

    // hreadyout while the pin is low, and a transfer in the first cycle after release
    for (int kind = 0; kind < 4; kind++) begin
      logic [11:0] address;
      case (kind)
        2:       address = ADDR_ID;
        3:       address = ADDR_CONFIG;
        default: address = ADDR_LEAF_BASE;
      endcase
      @(posedge fabric_clk);
      #(DRIVE_DELAY);
      fabric_rst_n = 1'b0;
      repeat (2) @(posedge fabric_clk);
      @(negedge fabric_clk);
      check(hreadyout == 1'b1, "hreadyout high while fabric_rst_n is low");
      @(posedge fabric_clk);
      #(DRIVE_DELAY);
      fabric_rst_n = 1'b1;
      count = 1;
      set_transfer(0, kind == 0 || kind == 2, address, 32'h00C0_FFC0);
      run_transfers();
      if (kind == 0) begin
        check(t_resp[0] == 1'b0 && t_waits[0] >= 2, $sformatf("write in the first cycle after the release held (%0d wait states)", t_waits[0]));
        expect_read(ADDR_LEAF_BASE, 32'h00C0_FFC0, "write in the first cycle after the release takes effect");
        wait_core(32'h0100_0140, 32'h00C0_FFC0, 32'h0000_0043, "write after a fabric release reaches the core");
      end else if (kind == 1) begin
        check(t_resp[0] == 1'b0 && t_waits[0] >= 2 && t_rdata[0] == 32'h0, $sformatf("read in the first cycle after the release returns the reset value (%0d wait states)", t_waits[0]));
      end else if (kind == 2) begin
        check(t_resp[0] == 1'b1 && t_error_first[0], "illegal write in the first cycle after the release gets ERROR");
      end else begin
        check(t_resp[0] == 1'b0 && t_waits[0] >= 2 && t_rdata[0] == CONFIG_VALUE, $sformatf("CONFIG read in the first cycle after the release gives %08h (%0d wait states)", t_rdata[0], t_waits[0]));
      end
      wait_idle("after the first-cycle transfer");
    end

    // fabric reset at moments across a cycle while a LEAF_BASE write waits behind a NODE_BASE write;
    // the NODE_BASE value is delivered and the waiting write is never accepted
    for (int moment = 0; moment < 4; moment++) begin
      logic [31:0] node_value;
      node_value = 32'h0700_0000 + moment * 32'h40;
      count = 2;
      set_transfer(0, 1'b1, ADDR_NODE_BASE, node_value);
      set_transfer(1, 1'b1, ADDR_LEAF_BASE, 32'h0800_0000);
      fork
        run_transfers();
        begin
          repeat (3) @(posedge fabric_clk);
          #(0.2 + 0.5 * moment);
          check(hreadyout == 1'b0, "LEAF_BASE write waits while PENDING is high");
          fabric_rst_n = 1'b0;
          #0.05;
          check(hreadyout == 1'b1, $sformatf("hreadyout high just after fabric_rst_n fell %0.1f ns into a waiting data phase", 0.2 + 0.5 * moment));
          repeat (2) @(posedge fabric_clk);
          #(DRIVE_DELAY);
          fabric_rst_n = 1'b1;
        end
      join
      repeat (4) @(posedge fabric_clk);
      #(DRIVE_DELAY);
      wait_core(node_value, 32'h00C0_FFC0, 32'h0000_0043, "NODE_BASE write ahead of a fabric reset delivered");
      wait_idle("after a fabric reset in a waiting data phase");
      expect_read(ADDR_LEAF_BASE, 32'h0, "the waiting LEAF_BASE write is not applied");
    end

    // fabric reset at every cycle of a handshake, then a write in the first cycle after it
    for (int offset = 0; offset < 14; offset++) begin
      logic [31:0] node_value;
      logic [31:0] leaf_value;
      node_value = 32'h2000_0000 + offset * 32'h40;
      leaf_value = 32'h3000_0000 + offset * 32'h40;
      write_word(ADDR_NODE_BASE, node_value, waits, resp);
      repeat (offset) @(posedge fabric_clk);
      #(DRIVE_DELAY);
      fabric_rst_n = 1'b0;
      repeat (2) @(posedge fabric_clk);
      #(DRIVE_DELAY);
      fabric_rst_n = 1'b1;
      write_word(ADDR_LEAF_BASE, leaf_value, waits, resp);
      check(resp == 1'b0, "write right after the fabric reset is OKAY");
      wait_core(node_value, leaf_value, 32'h0000_0043, $sformatf("fabric reset %0d cycles into a handshake delivers the accepted value and the next write", offset));
      wait_idle("after the fabric reset");
      expect_read(ADDR_NODE_BASE, 32'h0, "NODE_BASE back at its reset value");
    end

    // fabric reset during a handshake with a core clock slower than the fabric clock
    core_period = 4.9;
    repeat (20) @(posedge core_clk);
    for (int offset = 0; offset < 24; offset++) begin
      logic [31:0] node_value;
      logic [31:0] leaf_value;
      node_value = 32'h4000_0000 + offset * 32'h40;
      leaf_value = 32'h5000_0000 + offset * 32'h40;
      write_word(ADDR_NODE_BASE, node_value, waits, resp);
      repeat (offset) @(posedge fabric_clk);
      #(DRIVE_DELAY);
      fabric_rst_n = 1'b0;
      repeat (2) @(posedge fabric_clk);
      #(DRIVE_DELAY);
      fabric_rst_n = 1'b1;
      write_word(ADDR_LEAF_BASE, leaf_value, waits, resp);
      wait_core(node_value, leaf_value, 32'h0000_0043, $sformatf("slow core: fabric reset %0d cycles into a handshake", offset));
      wait_idle("slow core: after the fabric reset");
    end
    count = 3;
    set_transfer(0, 1'b1, ADDR_NODE_BASE, 32'h0000_3000);
    set_transfer(1, 1'b1, ADDR_NODE_BASE, 32'h0000_4000);
    set_transfer(2, 1'b1, ADDR_NODE_BASE, 32'h0000_5000);
    applied_node.delete();
    run_transfers();
    wait_core(32'h0000_5000, 32'h5000_05C0, 32'h0000_0043, "slow core: back-to-back writes");
    check(applied_node.size() == 3 && applied_node[0] == 32'h0000_3000 && applied_node[1] == 32'h0000_4000, $sformatf("slow core: every write applied in order (%p)", applied_node));
    core_period = 1.111;

    // both resets together
    @(posedge fabric_clk);
    #(DRIVE_DELAY);
    fabric_rst_n = 1'b0;
    core_rst_n = 1'b0;
    repeat (4) @(posedge fabric_clk);
    #(DRIVE_DELAY);
    fabric_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait_core(32'h0, 32'h0, 32'h0, "reload after both resets");
    wait_idle("after both resets");
    check(ready_low_in_reset == 0, $sformatf("hreadyout high from the fall of fabric_rst_n (low %0d times)", ready_low_in_reset));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL: time-out");
    failed++;
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
