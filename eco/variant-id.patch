diff -ruN a/rtl/ahb_regs.sv b/rtl/ahb_regs.sv
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -1,4 +1,7 @@
-module ahb_regs (
+module ahb_regs #(
+  parameter int LANES = 3,
+  parameter int CREDITS = 8
+) (
   input  logic        fabric_clk,
   // the pin also resets the address phase registers synchronously
   /* verilator lint_off SYNCASYNCNET */
@@ -31,13 +34,17 @@
   output logic        cfg_valid
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h5254_5501;
+  localparam logic [31:0] BLOCK_ID = 32'h5254_5502;
+
+  // lane count, response credits after reset and memory count, a byte each
+  localparam logic [31:0] CONFIG = {8'd0, 8'(3 * LANES), 8'(CREDITS), 8'(LANES)};
 
   localparam logic [2:0] SEL_ID = 3'd0;
   localparam logic [2:0] SEL_NODE_BASE = 3'd1;
   localparam logic [2:0] SEL_LEAF_BASE = 3'd2;
   localparam logic [2:0] SEL_ROOT_INDEX = 3'd3;
   localparam logic [2:0] SEL_STATUS = 3'd4;
+  localparam logic [2:0] SEL_CONFIG = 3'd5;
 
   // fabric reset
   logic fabric_reset_n;
@@ -86,7 +93,7 @@
 
   assign start = hsel & hready & htrans[1];
   assign select = haddr[4:2];
-  assign in_map = (haddr[11:5] == 7'd0) & (haddr[1:0] == 2'd0) & (select <= SEL_STATUS);
+  assign in_map = (haddr[11:5] == 7'd0) & (haddr[1:0] == 2'd0) & (select <= SEL_CONFIG);
   assign writable = (select == SEL_NODE_BASE) | (select == SEL_LEAF_BASE) | (select == SEL_ROOT_INDEX);
   assign legal = (hsize == 3'd2) & in_map & (~hwrite | writable);
 
@@ -206,6 +213,7 @@
       SEL_LEAF_BASE:  read_word = {leaf_base, 6'd0};
       SEL_ROOT_INDEX: read_word = {8'd0, root_index};
       SEL_STATUS:     read_word = {31'd0, busy};
+      SEL_CONFIG:     read_word = CONFIG;
       default:        read_word = 32'd0;
     endcase
   end
diff -ruN a/rtl/rtu.sv b/rtl/rtu.sv
--- a/rtl/rtu.sv
+++ b/rtl/rtu.sv
@@ -82,7 +82,14 @@
   logic [23:0] cfg_root_index;
   logic        cfg_valid;
 
-  ahb_regs u_ahb_regs (
+  // eight pool entries carry one response a cycle over the credit loop, and
+  // four lanes add two for a lane that receives two responses in one frame
+  localparam int POOL_ENTRIES = (LANES > 3) ? 10 : 8;
+
+  ahb_regs #(
+    .LANES   (LANES),
+    .CREDITS (POOL_ENTRIES)
+  ) u_ahb_regs (
     .fabric_clk     (fabric_clk),
     .fabric_rst_n   (fabric_rst_n),
     .core_clk       (core_clk),
@@ -122,7 +129,9 @@
   logic                 bist_clear;
   logic [3*LANES-1:0]   bank_fail;
 
-  tap u_tap (
+  tap #(
+    .LANES (LANES)
+  ) u_tap (
     .tck         (tck),
     .trst_n      (trst_n),
     .tms         (tms),
@@ -292,11 +301,7 @@
     );
   end
 
-  // node requests and responses; eight pool entries carry one response a
-  // cycle over the credit loop, and four lanes add two for a lane that
-  // receives two responses in one frame
-  localparam int POOL_ENTRIES = (LANES > 3) ? 10 : 8;
-
+  // node requests and responses
   logic fetch_idle;
 
   node_fetch #(
diff -ruN a/rtl/tap.sv b/rtl/tap.sv
--- a/rtl/tap.sv
+++ b/rtl/tap.sv
@@ -1,4 +1,6 @@
-module tap (
+module tap #(
+  parameter int LANES = 3
+) (
   input  logic        tck,
   input  logic        trst_n,
   input  logic        tms,
@@ -33,7 +35,8 @@
   localparam logic [3:0] IDCODE = 4'b0010;
   localparam logic [3:0] BIST_CTRL = 4'b1000;
   localparam logic [3:0] BIST_STATUS = 4'b1001;
-  localparam logic [31:0] ID_VALUE = 32'h10A7_5001;
+  // version 2; the four-lane variant takes the next part number
+  localparam logic [31:0] ID_VALUE = (LANES > 3) ? 32'h20A7_6001 : 32'h20A7_5001;
 
   // Every flip-flop here takes trst_n as an asynchronous reset, so the
   // controller can be reset with tck stopped. None of them is scanned.
diff -ruN a/tb/rtu_tb.sv b/tb/rtu_tb.sv
--- a/tb/rtu_tb.sv
+++ b/tb/rtu_tb.sv
@@ -14,14 +14,17 @@
   localparam int LEAF_TABLE = 1024;
   localparam int IDS = 256;
   localparam int ERROR_LIMIT = 20;
-  localparam logic [31:0] IDCODE = 32'h10A7_5001;
-  localparam logic [31:0] BLOCK_ID = 32'h5254_5501;
+  localparam logic [31:0] BLOCK_ID = 32'h5254_5502;
+
+  // version 2 at both levels; the four-lane level has the next part number
+  localparam logic [31:0] IDCODE = (LANES > 3) ? 32'h20A7_6001 : 32'h20A7_5001;
 
   localparam logic [11:0] REG_ID = 12'h000;
   localparam logic [11:0] REG_NODE_BASE = 12'h004;
   localparam logic [11:0] REG_LEAF_BASE = 12'h008;
   localparam logic [11:0] REG_ROOT_INDEX = 12'h00C;
   localparam logic [11:0] REG_STATUS = 12'h010;
+  localparam logic [11:0] REG_CONFIG = 12'h014;
 
   localparam logic [3:0] IR_EXTEST = 4'b0000;
   localparam logic [3:0] IR_SAMPLE = 4'b0001;
@@ -756,6 +759,21 @@
     fail("STATUS.PENDING stays high");
   endtask
 
+  // lane count, credits sent after a core reset and memory count, a byte each
+  task automatic check_config(input logic [31:0] data, input string when);
+    if (data[7:0] !== 8'(LANES) || data[15:8] !== 8'(POOL) || data[23:16] !== 8'(3 * LANES)
+        || data[31:24] !== 8'd0) begin
+      fail($sformatf("CONFIG %s reads %08h (lanes %0d, credits %0d, memories %0d, bits 31:24 %02h), expected %0d, %0d, %0d and 00",
+                     when, data, data[7:0], data[15:8], data[23:16], data[31:24], LANES, POOL, 3 * LANES));
+    end
+  endtask
+
+  task automatic read_config(input string when);
+    logic [31:0] data;
+    u_ahb.read(REG_CONFIG, data);
+    check_config(data, when);
+  endtask
+
   task automatic configure(input logic [31:0] node_value, input logic [31:0] leaf_value,
                            input logic [23:0] root_value);
     u_ahb.write(REG_NODE_BASE, node_value);
@@ -1199,6 +1217,8 @@
         end
         u_ahb.expect_read(REG_STATUS, 32'h0);
         u_ahb.expect_read(REG_NODE_BASE, 32'h0234_8000);
+        u_ahb.expect_read(REG_ID, BLOCK_ID);
+        read_config("while the core is held in reset");
         if (core_rst_n !== 1'b0) begin
           fail("testbench: the core left reset before STATUS was read");
         end
@@ -1245,25 +1265,38 @@
     fabric_rst_n = 1'b0;
   endtask
 
-  // a write in the first cycle after the release: its address phase is
+  // a transfer in the first cycle after the release: its address phase is
   // driven at the last edge in reset and sampled at the first edge after it
-  task automatic fabric_release_with_write(input logic [11:0] addr, input logic [31:0] value);
+  task automatic fabric_release_with(input logic write, input logic [11:0] addr, input logic [31:0] value,
+                                     output logic resp, output logic [31:0] rdata);
     int ticket;
-    logic resp;
-    logic [31:0] rdata;
     int waits;
     fabric_cycles(2);
     #0.1;
-    u_ahb.post(1'b1, 2'b10, 1'b1, addr, 3'd2, value, ticket);
+    u_ahb.post(1'b1, 2'b10, write, addr, 3'd2, value, ticket);
     @(posedge fabric_clk);
     #0.2;
     fabric_rst_n = 1'b1;
     u_ahb.collect(ticket, resp, rdata, waits);
+  endtask
+
+  task automatic fabric_release_with_write(input logic [11:0] addr, input logic [31:0] value);
+    logic resp;
+    logic [31:0] rdata;
+    fabric_release_with(1'b1, addr, value, resp, rdata);
     if (resp) begin
       fail($sformatf("write of %03h in the first cycle after the fabric reset gave ERROR", addr));
     end
   endtask
 
+  task automatic fabric_release_with_read(input logic [11:0] addr, output logic [31:0] rdata);
+    logic resp;
+    fabric_release_with(1'b0, addr, 32'h0, resp, rdata);
+    if (resp) begin
+      fail($sformatf("read of %03h in the first cycle after the fabric reset gave ERROR", addr));
+    end
+  endtask
+
   task automatic run_fabric_reset();
     logic [31:0] node_value;
     logic [31:0] leaf_value;
@@ -1336,6 +1369,27 @@
       next += 12;
     end
     check_all_done(0, next);
+
+    // ID and CONFIG in the first cycle after a release, with rays in flight, and
+    // a write to CONFIG there, which ends with ERROR
+    send_rays(next, 24);
+    core_cycles(200);
+    fabric_reset_after(2);
+    fabric_release_with_read(REG_CONFIG, rdata);
+    check_config(rdata, "in the first cycle after a fabric reset");
+    fabric_reset_after(1);
+    fabric_release_with_read(REG_ID, rdata);
+    if (rdata !== BLOCK_ID) begin
+      fail($sformatf("ID in the first cycle after a fabric reset reads %08h, expected %08h", rdata, BLOCK_ID));
+    end
+    fabric_reset_after(1);
+    fabric_release_with(1'b1, REG_CONFIG, 32'hFFFF_FFFF, resp, rdata);
+    if (!resp) begin
+      fail("write to CONFIG in the first cycle after a fabric reset gave OKAY");
+    end
+    read_config("after a write to it in the first cycle after a fabric reset");
+    drain(100000);
+    check_all_done(next, 24);
   endtask
 
   task automatic run_tap_reset();
@@ -1351,6 +1405,11 @@
     release_test_reset();
     tap_check_idcode();
 
+    // Test-Logic-Reset by TMS alone selects IDCODE again
+    u_tap.instruction(IR_BYPASS);
+    u_tap.go_idle();
+    tap_check_idcode();
+
     send_rays(0, 200);
     core_cycles(400);
     trst_n = 1'b0;
@@ -1403,6 +1462,7 @@
 
     // reset values
     u_ahb.expect_read(REG_ID, BLOCK_ID);
+    read_config("after reset");
     u_ahb.expect_read(REG_NODE_BASE, 32'h0);
     u_ahb.expect_read(REG_LEAF_BASE, 32'h0);
     u_ahb.expect_read(REG_ROOT_INDEX, 32'h0);
@@ -1420,19 +1480,42 @@
     // ERROR responses change nothing
     u_ahb.write(REG_ID, 32'h0, 1'b1);
     u_ahb.write(REG_STATUS, 32'h1, 1'b1);
-    u_ahb.write(12'h014, 32'h1, 1'b1);
+    u_ahb.write(REG_CONFIG, 32'hFFFF_FFFF, 1'b1);
+    u_ahb.write(REG_CONFIG, 32'h0, 1'b1);
+    u_ahb.write(12'h018, 32'h1, 1'b1);
+    u_ahb.write(12'h01C, 32'h1, 1'b1);
     u_ahb.write(12'h800, 32'h1, 1'b1);
     u_ahb.write(12'h006, 32'h1, 1'b1);
     u_ahb.write(REG_NODE_BASE, 32'h0000_0000, 1'b1, 3'd0);
     u_ahb.write(REG_NODE_BASE, 32'h0000_0000, 1'b1, 3'd1);
     u_ahb.write(REG_NODE_BASE, 32'h0000_0000, 1'b1, 3'd3);
-    u_ahb.read(12'h014, data, 1'b1);
+    u_ahb.read(12'h018, data, 1'b1);
+    u_ahb.read(12'h01C, data, 1'b1);
+    u_ahb.read(12'h034, data, 1'b1);
+    u_ahb.read(12'h016, data, 1'b1);
     u_ahb.read(12'hFFC, data, 1'b1);
     u_ahb.read(REG_ID, data, 1'b1, 3'd0);
     u_ahb.read(REG_ID, data, 1'b1, 3'd1);
+    u_ahb.read(REG_CONFIG, data, 1'b1, 3'd0);
+    u_ahb.read(REG_CONFIG, data, 1'b1, 3'd1);
     u_ahb.expect_read(REG_ID, BLOCK_ID);
     u_ahb.expect_read(REG_STATUS, 32'h0);
     u_ahb.expect_read(REG_NODE_BASE, 32'hFFFF_FFC0);
+    read_config("after the transfers that ended with ERROR");
+
+    // a CONFIG read right behind a write to CONFIG
+    u_ahb.post(1'b1, 2'b10, 1'b1, REG_CONFIG, 3'd2, 32'hFFFF_FFFF, tickets[0]);
+    u_ahb.post(1'b1, 2'b10, 1'b0, REG_CONFIG, 3'd2, 32'h0, tickets[1]);
+    u_ahb.collect(tickets[0], resp, data, waits);
+    if (!resp) begin
+      fail("write to CONFIG gave OKAY");
+    end
+    u_ahb.collect(tickets[1], resp, data, waits);
+    if (resp || waits != 0) begin
+      fail($sformatf("CONFIG read right after a write to it gave %0s with %0d wait states, expected OKAY and none",
+                     resp ? "ERROR" : "OKAY", waits));
+    end
+    check_config(data, "right after a write to it");
 
     // IDLE, BUSY and unselected transfers are not transfers
     u_ahb.post(1'b1, 2'b00, 1'b1, REG_NODE_BASE, 3'd2, 32'h0, tickets[0]);
diff -ruN a/tests/unit/ahb_regs_tb.sv b/tests/unit/ahb_regs_tb.sv
--- a/tests/unit/ahb_regs_tb.sv
+++ b/tests/unit/ahb_regs_tb.sv
@@ -1,6 +1,8 @@
 `timescale 1ns / 1ps
 
-module ahb_regs_tb;
+module ahb_regs_tb #(
+  parameter int LANES = 3
+);
 
   localparam real FABRIC_PERIOD = 2.0;
   localparam real DRIVE_DELAY = 0.2;
@@ -10,6 +12,12 @@
   localparam logic [11:0] ADDR_LEAF_BASE = 12'h008;
   localparam logic [11:0] ADDR_ROOT_INDEX = 12'h00C;
   localparam logic [11:0] ADDR_STATUS = 12'h010;
+  localparam logic [11:0] ADDR_CONFIG = 12'h014;
+
+  // credits after reset as the top level sets them, and CONFIG with its lane,
+  // credit and memory counts
+  localparam int CREDITS = (LANES > 3) ? 10 : 8;
+  localparam logic [31:0] CONFIG_VALUE = (LANES > 3) ? 32'h000C_0A04 : 32'h0009_0803;
 
   logic        fabric_clk;
   logic        core_clk;
@@ -33,7 +41,10 @@
   int passed = 0;
   int failed = 0;
 
-  ahb_regs dut (
+  ahb_regs #(
+    .LANES   (LANES),
+    .CREDITS (CREDITS)
+  ) dut (
     .fabric_clk     (fabric_clk),
     .fabric_rst_n   (fabric_rst_n),
     .core_clk       (core_clk),
@@ -296,7 +307,8 @@
     wait_idle("power-up");
 
     // reset values
-    expect_read(ADDR_ID, 32'h5254_5501, "ID");
+    expect_read(ADDR_ID, 32'h5254_5502, "ID");
+    expect_read(ADDR_CONFIG, CONFIG_VALUE, "CONFIG");
     expect_read(ADDR_NODE_BASE, 32'h0, "NODE_BASE reset");
     expect_read(ADDR_LEAF_BASE, 32'h0, "LEAF_BASE reset");
     expect_read(ADDR_ROOT_INDEX, 32'h0, "ROOT_INDEX reset");
@@ -349,7 +361,13 @@
     expect_error(1'b1, ADDR_NODE_BASE, 3'd0, "byte write");
     expect_error(1'b1, ADDR_ID, 3'd2, "write to ID");
     expect_error(1'b1, ADDR_STATUS, 3'd2, "write to STATUS");
-    expect_error(1'b0, 12'h014, 3'd2, "read past the map");
+    expect_error(1'b1, ADDR_CONFIG, 3'd2, "write to CONFIG");
+    expect_read(ADDR_CONFIG, CONFIG_VALUE, "CONFIG after a write to it");
+    expect_error(1'b0, ADDR_CONFIG, 3'd0, "byte read of CONFIG");
+    expect_error(1'b0, 12'h018, 3'd2, "read past the map");
+    expect_error(1'b0, 12'h01C, 3'd2, "read at the last select past the map");
+    expect_error(1'b1, 12'h018, 3'd2, "write past the map");
+    expect_error(1'b0, 12'h034, 3'd2, "read of an alias of CONFIG");
     expect_error(1'b1, 12'h104, 3'd2, "write to an alias");
     expect_error(1'b0, 12'h006, 3'd2, "unaligned read");
     expect_read(ADDR_NODE_BASE, 32'h0000_2000, "failed writes change nothing");
@@ -358,6 +376,11 @@
     set_transfer(1, 1'b0, ADDR_LEAF_BASE, 32'h0);
     run_transfers();
     check(t_resp[0] && t_error_first[0] && !t_resp[1] && t_rdata[1] == 32'hFEDC_BA80, "read right after an ERROR is served");
+    count = 2;
+    set_transfer(0, 1'b1, ADDR_CONFIG, 32'hFFFF_FFFF);
+    set_transfer(1, 1'b0, ADDR_CONFIG, 32'h0);
+    run_transfers();
+    check(t_resp[0] && t_error_first[0] && !t_resp[1] && t_waits[1] == 0 && t_rdata[1] == CONFIG_VALUE, $sformatf("CONFIG read right after a write to it gives %08h", t_rdata[1]));
 
     // core reset alone keeps the registers and reloads them
     @(posedge core_clk);
@@ -373,6 +396,7 @@
     check(waits < 4 && resp == 1'b0, $sformatf("second write during core reset completes (%0d wait states)", waits));
     check(cfg_valid == 1'b0, "cfg_valid low while the core is in reset");
     expect_read(ADDR_NODE_BASE, 32'h0000_2000, "core reset leaves NODE_BASE");
+    expect_read(ADDR_CONFIG, CONFIG_VALUE, "CONFIG while the core is in reset");
     @(posedge core_clk);
     #0.1;
     core_rst_n = 1'b1;
@@ -418,7 +442,13 @@
     check(cfg_valid && {cfg_node_base, 6'd0} == 32'h0100_0140 && cfg_root_index == 24'h43, "fabric reset leaves the core copy");
 
     // hreadyout while the pin is low, and a transfer in the first cycle after release
-    for (int kind = 0; kind < 3; kind++) begin
+    for (int kind = 0; kind < 4; kind++) begin
+      logic [11:0] address;
+      case (kind)
+        2:       address = ADDR_ID;
+        3:       address = ADDR_CONFIG;
+        default: address = ADDR_LEAF_BASE;
+      endcase
       @(posedge fabric_clk);
       #(DRIVE_DELAY);
       fabric_rst_n = 1'b0;
@@ -429,7 +459,7 @@
       #(DRIVE_DELAY);
       fabric_rst_n = 1'b1;
       count = 1;
-      set_transfer(0, kind != 1, (kind == 2) ? ADDR_ID : ADDR_LEAF_BASE, 32'h00C0_FFC0);
+      set_transfer(0, kind == 0 || kind == 2, address, 32'h00C0_FFC0);
       run_transfers();
       if (kind == 0) begin
         check(t_resp[0] == 1'b0 && t_waits[0] >= 2, $sformatf("write in the first cycle after the release held (%0d wait states)", t_waits[0]));
@@ -437,8 +467,10 @@
         wait_core(32'h0100_0140, 32'h00C0_FFC0, 32'h0000_0043, "write after a fabric release reaches the core");
       end else if (kind == 1) begin
         check(t_resp[0] == 1'b0 && t_waits[0] >= 2 && t_rdata[0] == 32'h0, $sformatf("read in the first cycle after the release returns the reset value (%0d wait states)", t_waits[0]));
-      end else begin
+      end else if (kind == 2) begin
         check(t_resp[0] == 1'b1 && t_error_first[0], "illegal write in the first cycle after the release gets ERROR");
+      end else begin
+        check(t_resp[0] == 1'b0 && t_waits[0] >= 2 && t_rdata[0] == CONFIG_VALUE, $sformatf("CONFIG read in the first cycle after the release gives %08h (%0d wait states)", t_rdata[0], t_waits[0]));
       end
       wait_idle("after the first-cycle transfer");
     end
diff -ruN a/tests/unit/run.sh b/tests/unit/run.sh
--- a/tests/unit/run.sh
+++ b/tests/unit/run.sh
@@ -3,9 +3,17 @@
 set -e
 root=$(cd "$(dirname "$0")/../.." && pwd)
 name=$1
+# the register slave and the TAP hold constants of the level, so they run at three and four lanes
+lanes=""
 case "$name" in
-  ahb_regs) sources="rtl/ahb_regs.sv rtl/reset_sync.sv rtl/sync_2ff.sv" ;;
-  tap) sources="rtl/tap.sv rtl/sync_2ff.sv" ;;
+  ahb_regs)
+    sources="rtl/ahb_regs.sv rtl/reset_sync.sv rtl/sync_2ff.sv"
+    lanes="3 4"
+    ;;
+  tap)
+    sources="rtl/tap.sv rtl/sync_2ff.sv"
+    lanes="3 4"
+    ;;
   bist)
     sources="rtl/bist.sv rtl/bank.sv rtl/sync_2ff.sv tb/fakeram7_64x256.sv"
     # one bank with a stuck bit, the other eleven fault-free
@@ -14,10 +22,22 @@
   *) echo "usage: $0 ahb_regs|tap|bist" >&2; exit 2 ;;
 esac
 bench=${BENCH:-tests/unit/${name}_tb.sv}
-out=$root/build/unit/$name
-mkdir -p "$out"
 cd "$root"
-verilator --binary --timing --build-jobs 4 -Wall -Wno-fatal -Wno-DECLFILENAME \
-  --top-module "${name}_tb" -Mdir "$out/obj" "$bench" $sources > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
-"$out/obj/V${name}_tb" $RUN_ARGS | tee "$out/run.log"
-grep -q "^[0-9]* passed, 0 failed$" "$out/run.log"
+
+run() {
+  out=$1
+  shift
+  mkdir -p "$out"
+  verilator --binary --timing --build-jobs 4 -Wall -Wno-fatal -Wno-DECLFILENAME "$@" \
+    --top-module "${name}_tb" -Mdir "$out/obj" "$bench" $sources > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
+  "$out/obj/V${name}_tb" $RUN_ARGS | tee "$out/run.log"
+  grep -q "^[0-9]* passed, 0 failed$" "$out/run.log"
+}
+
+if [ -z "$lanes" ]; then
+  run "$root/build/unit/$name"
+fi
+for count in $lanes; do
+  echo "$name at $count lanes"
+  run "$root/build/unit/$name/lanes$count" "-GLANES=$count"
+done
diff -ruN a/tests/unit/tap_tb.sv b/tests/unit/tap_tb.sv
--- a/tests/unit/tap_tb.sv
+++ b/tests/unit/tap_tb.sv
@@ -1,9 +1,14 @@
 `timescale 1ns / 1ps
 
-module tap_tb;
+module tap_tb #(
+  parameter int LANES = 3
+);
 
   localparam real HALF_PERIOD = 10.0;
 
+  // version 2; the four-lane variant has the next part number
+  localparam logic [31:0] ID_VALUE = (LANES > 3) ? 32'h20A7_6001 : 32'h20A7_5001;
+
   localparam logic [3:0] EXTEST = 4'b0000;
   localparam logic [3:0] SAMPLE = 4'b0001;
   localparam logic [3:0] IDCODE = 4'b0010;
@@ -24,7 +29,9 @@
   int passed = 0;
   int failed = 0;
 
-  tap dut (
+  tap #(
+    .LANES (LANES)
+  ) dut (
     .tck         (tck),
     .trst_n      (trst_n),
     .tms         (tms),
@@ -210,12 +217,15 @@
     trst_n = 1'b1;
     #15;
     step(1'b0);
-    check_dr(IDCODE, 32, 32'h10A7_5001, "IDCODE after the first edge");
+    shift_dr(32, 64'd0, dr_captured);
+    check(dr_captured[31:0] == ID_VALUE, $sformatf("IDCODE selected by trst_n gives %h", dr_captured[31:0]));
+    check_dr(IDCODE, 32, ID_VALUE, "IDCODE after the first edge");
 
     // IDCODE is selected after reset without an IR scan
+    load_ir(BYPASS);
     reset_by_tms();
     shift_dr(32, 64'd0, dr_captured);
-    check(dr_captured[31:0] == 32'h10A7_5001, "IDCODE selected by Test-Logic-Reset");
+    check(dr_captured[31:0] == ID_VALUE, "IDCODE selected by Test-Logic-Reset");
 
     // instruction register captures 0101
     shift_ir(BYPASS, ir_captured);
@@ -230,7 +240,7 @@
     check_dr(4'b0011, 1, 32'd0, "code 0011 as bypass");
     check_dr(4'b0111, 1, 32'd0, "code 0111 as bypass");
     check_dr(4'b1010, 1, 32'd0, "code 1010 as bypass");
-    check_dr(IDCODE, 32, 32'h10A7_5001, "IDCODE by IR scan");
+    check_dr(IDCODE, 32, ID_VALUE, "IDCODE by IR scan");
 
     // start bit
     check_dr(BIST_CTRL, 1, 32'd0, "BIST_CTRL captures 0");
@@ -239,7 +249,7 @@
     check(bist_start == 1'b1, "BIST_CTRL update sets the start bit");
     shift_dr(1, 64'd1, dr_captured);
     check(dr_captured[0] == 1'b1, "BIST_CTRL captures the start bit");
-    check_dr(IDCODE, 32, 32'h10A7_5001, "IDCODE with the start bit set");
+    check_dr(IDCODE, 32, ID_VALUE, "IDCODE with the start bit set");
     check(bist_start == 1'b1, "start bit holds across other instructions");
 
     // status before done reads zero, whatever fail and cycles hold
@@ -283,7 +293,7 @@
     in_shift = 1'b0;
     step(1'b1);
     step(1'b0);
-    check(dr_captured[31:0] == 32'h10A7_5001, $sformatf("shift through Pause-DR gives %h", dr_captured[31:0]));
+    check(dr_captured[31:0] == ID_VALUE, $sformatf("shift through Pause-DR gives %h", dr_captured[31:0]));
 
     // tdo changes on the falling edge only
     load_ir(IDCODE);
@@ -344,7 +354,7 @@
     trst_n = 1'b1;
     #5;
     step(1'b0);
-    check_dr(IDCODE, 32, 32'h10A7_5001, "IDCODE after trst_n in the middle of a shift");
+    check_dr(IDCODE, 32, ID_VALUE, "IDCODE after trst_n in the middle of a shift");
 
     check(outside_shift_clean, "tdo low outside Shift-IR and Shift-DR");
 
