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
