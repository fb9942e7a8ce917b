diff -ruN a/rtl/mxu_ring_node.sv b/rtl/mxu_ring_node.sv
--- a/rtl/mxu_ring_node.sv
+++ b/rtl/mxu_ring_node.sv
@@ -20,6 +20,11 @@
   localparam logic [3:0] REG_OUTER_PRODUCTS = 4'd2;
   localparam logic [3:0] REG_SWAPS = 4'd3;
   localparam logic [3:0] REG_STALLS = 4'd4;
+  localparam logic [3:0] REG_REVISION = 4'd5;
+
+  // Base layers of release 2.1, metal revision 1
+  localparam logic [7:0] BASE_RELEASE = 8'h21;
+  localparam logic [7:0] METAL_REVISION = 8'd1;
 
   logic        in_done;
   logic        in_write;
@@ -44,6 +49,7 @@
       REG_OUTER_PRODUCTS: read_data = outer_products;
       REG_SWAPS:          read_data = swaps;
       REG_STALLS:         read_data = stalls;
+      REG_REVISION:       read_data = {16'd0, BASE_RELEASE, METAL_REVISION};
       default:            read_data = 32'd0;
     endcase
   end
diff -ruN a/rtl/mxu_sched.sv b/rtl/mxu_sched.sv
--- a/rtl/mxu_sched.sv
+++ b/rtl/mxu_sched.sv
@@ -406,7 +406,7 @@
     end else begin
       event_outer_product <= mac_grant;
       event_swap <= swap_start;
-      event_stall <= (|head_mac) && !mac_grant;
+      event_stall <= (|mac_ready) && !mac_grant;
     end
   end
 
