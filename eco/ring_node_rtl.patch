diff -ruN a/rtl/mxu_ring.sv b/rtl/mxu_ring.sv
--- a/rtl/mxu_ring.sv
+++ b/rtl/mxu_ring.sv
@@ -1,12 +1,11 @@
 // Configuration ring
 
-module mxu_ring #(
-  parameter int RING_NODE = 0
-) (
+module mxu_ring (
   input  logic        ring_clk,
   input  logic        ring_rst_n,
   input  logic        ring_in_valid,
   input  logic [41:0] ring_in_data,
+  input  logic [3:0]  ring_node_id,
   output logic        ring_out_valid,
   output logic [41:0] ring_out_data,
   input  logic        clk,
@@ -74,13 +73,12 @@
   );
 
   // Ring node
-  mxu_ring_node #(
-    .RING_NODE (RING_NODE)
-  ) u_node (
+  mxu_ring_node u_node (
     .ring_clk       (ring_clk),
     .ring_reset_n   (ring_reset_n),
     .ring_in_valid  (ring_in_valid),
     .ring_in_data   (ring_in_data),
+    .node_id        (ring_node_id),
     .ring_out_valid (ring_out_valid),
     .ring_out_data  (ring_out_data),
     .ctrl           (ctrl),
diff -ruN a/rtl/mxu_ring_node.sv b/rtl/mxu_ring_node.sv
--- a/rtl/mxu_ring_node.sv
+++ b/rtl/mxu_ring_node.sv
@@ -1,12 +1,11 @@
 // Configuration ring node
 
-module mxu_ring_node #(
-  parameter int RING_NODE = 0
-) (
+module mxu_ring_node (
   input  logic        ring_clk,
   input  logic        ring_reset_n,
   input  logic        ring_in_valid,
   input  logic [41:0] ring_in_data,
+  input  logic [3:0]  node_id,
   output logic        ring_out_valid,
   output logic [41:0] ring_out_data,
   output logic [3:0]  ctrl,
@@ -16,8 +15,6 @@
   input  logic [31:0] stalls
 );
 
-  localparam logic [3:0] NODE = 4'(RING_NODE);
-
   localparam logic [3:0] REG_CTRL = 4'd0;
   localparam logic [3:0] REG_ERROR = 4'd1;
   localparam logic [3:0] REG_OUTER_PRODUCTS = 4'd2;
@@ -31,17 +28,13 @@
   logic        hit;
   logic [31:0] read_data;
 
-  if (RING_NODE < 0 || RING_NODE > 15) begin : g_node_check
-    $error("mxu_ring_node: RING_NODE must be 0 to 15");
-  end
-
   // Flit fields
   assign in_done = ring_in_data[41];
   assign in_write = ring_in_data[40];
   assign in_node = ring_in_data[39:36];
   assign in_register = ring_in_data[35:32];
 
-  assign hit = ring_in_valid && !in_done && (in_node == NODE);
+  assign hit = ring_in_valid && !in_done && (in_node == node_id);
 
   // Register read
   always_comb begin
diff -ruN a/rtl/mxu_top.sv b/rtl/mxu_top.sv
--- a/rtl/mxu_top.sv
+++ b/rtl/mxu_top.sv
@@ -2,8 +2,7 @@
 
 module mxu_top #(
   parameter int COLUMNS = 8,
-  parameter int L2_STORE_CREDITS = 16,
-  parameter int RING_NODE = 0
+  parameter int L2_STORE_CREDITS = 16
 ) (
   input  logic         clk,
   input  logic         ring_clk,
@@ -68,6 +67,7 @@
 
   input  logic         ring_in_valid,
   input  logic [41:0]  ring_in_data,
+  input  logic [3:0]   ring_node_id,
   output logic         ring_out_valid,
   output logic [41:0]  ring_out_data,
 
@@ -448,13 +448,12 @@
   assign unused_scan_in = scan_in[31:16];
 
   // Configuration ring and status
-  mxu_ring #(
-    .RING_NODE (RING_NODE)
-  ) u_ring (
+  mxu_ring u_ring (
     .ring_clk            (ring_clk),
     .ring_rst_n          (ring_rst_n),
     .ring_in_valid       (ring_in_valid),
     .ring_in_data        (ring_in_data),
+    .ring_node_id        (ring_node_id),
     .ring_out_valid      (ring_out_valid),
     .ring_out_data       (ring_out_data),
     .clk                 (clk),
