--- a/rtl/mxu_drain.sv
+++ b/rtl/mxu_drain.sv
@@ -29,7 +29,8 @@
   input  logic                        l2_st_credit,
   output logic [3:0]                  rsp_valid,
   output logic [3:0][1:0]             rsp_tile,
-  output logic                        error_credit
+  output logic                        error_credit,
+  output logic                        error_store_address
 );
 
   localparam int COUNT_BITS = $clog2(L2_STORE_CREDITS + 1);
@@ -158,6 +159,12 @@
     end
   end
 
+  // A STORE whose base address is not a multiple of 32 bytes. The term is
+  // taken from the held base address and the tag of the row issued in the
+  // cycle before, both registers, so that it loads no net of the grant, the
+  // credit count or the merge.
+  assign error_store_address = tag_valid[0] && base_addr[4:0] != 5'd0;
+
   // Row request launch, to the owning slice only
   for (genvar i = 0; i < 4; i++) begin : g_launch
     always_ff @(posedge clk) begin
--- a/rtl/mxu_ring.sv
+++ b/rtl/mxu_ring.sv
@@ -16,10 +16,11 @@
   input  logic        event_stall,
   input  logic [3:0]  error_beat,
   input  logic        error_credit,
+  input  logic        error_store_address,
   input  logic        scan_en
 );
 
-  localparam int STATUS_WIDTH = 5 + 3 * 32;
+  localparam int STATUS_WIDTH = 6 + 3 * 32;
 
   logic                    ring_reset_n;
   logic                    ring_settled;
@@ -29,7 +30,7 @@
   logic                    config_request;
   logic [3:0]              config_holding;
   logic                    config_acknowledge;
-  logic [4:0]              error_flags;
+  logic [5:0]              error_flags;
   logic [31:0]             outer_products;
   logic [31:0]             swaps;
   logic [31:0]             stalls;
@@ -82,7 +83,7 @@
     .ring_out_valid (ring_out_valid),
     .ring_out_data  (ring_out_data),
     .ctrl           (ctrl),
-    .error_flags    (ring_status[100:96]),
+    .error_flags    (ring_status[101:96]),
     .outer_products (ring_status[95:64]),
     .swaps          (ring_status[63:32]),
     .stalls         (ring_status[31:0])
@@ -119,6 +120,7 @@
     .event_stall         (event_stall),
     .error_beat          (error_beat),
     .error_credit        (error_credit),
+    .error_store_address (error_store_address),
     .error_flags         (error_flags),
     .outer_products      (outer_products),
     .swaps               (swaps),
--- a/rtl/mxu_ring_counters.sv
+++ b/rtl/mxu_ring_counters.sv
@@ -8,7 +8,8 @@
   input  logic        event_stall,
   input  logic [3:0]  error_beat,
   input  logic        error_credit,
-  output logic [4:0]  error_flags,
+  input  logic        error_store_address,
+  output logic [5:0]  error_flags,
   output logic [31:0] outer_products,
   output logic [31:0] swaps,
   output logic [31:0] stalls
@@ -30,9 +31,9 @@
   // Sticky error flags
   always_ff @(posedge clk) begin
     if (!core_rst_n) begin
-      error_flags <= 5'd0;
+      error_flags <= 6'd0;
     end else begin
-      error_flags <= error_flags | {error_credit, error_beat};
+      error_flags <= error_flags | {error_store_address, error_credit, error_beat};
     end
   end
 
--- a/rtl/mxu_ring_node.sv
+++ b/rtl/mxu_ring_node.sv
@@ -9,7 +9,7 @@
   output logic        ring_out_valid,
   output logic [41:0] ring_out_data,
   output logic [3:0]  ctrl,
-  input  logic [4:0]  error_flags,
+  input  logic [5:0]  error_flags,
   input  logic [31:0] outer_products,
   input  logic [31:0] swaps,
   input  logic [31:0] stalls
@@ -22,9 +22,9 @@
   localparam logic [3:0] REG_STALLS = 4'd4;
   localparam logic [3:0] REG_REVISION = 4'd5;
 
-  // Base layers of release 4.0, metal revision 0
+  // Base layers of release 4.0, metal revision 1
   localparam logic [7:0] BASE_RELEASE = 8'h40;
-  localparam logic [7:0] METAL_REVISION = 8'd0;
+  localparam logic [7:0] METAL_REVISION = 8'd1;
 
   logic        in_done;
   logic        in_write;
@@ -45,7 +45,7 @@
   always_comb begin
     case (in_register)
       REG_CTRL:           read_data = {28'd0, ctrl};
-      REG_ERROR:          read_data = {27'd0, error_flags};
+      REG_ERROR:          read_data = {26'd0, error_flags};
       REG_OUTER_PRODUCTS: read_data = outer_products;
       REG_SWAPS:          read_data = swaps;
       REG_STALLS:         read_data = stalls;
--- a/rtl/mxu_top.sv
+++ b/rtl/mxu_top.sv
@@ -137,6 +137,7 @@
   logic              event_stall;
   logic [3:0]        error_beat;
   logic              error_credit;
+  logic              error_store_address;
 
   // Slice ports
   logic [3:0]                  slice_op_valid;
@@ -343,7 +344,8 @@
     .l2_st_credit      (l2_st_credit),
     .rsp_valid         (rsp_valid),
     .rsp_tile          (rsp_tile),
-    .error_credit      (error_credit)
+    .error_credit      (error_credit),
+    .error_store_address (error_store_address)
   );
 
   // Slices
@@ -464,6 +466,7 @@
     .event_stall         (event_stall),
     .error_beat          (error_beat),
     .error_credit        (error_credit),
+    .error_store_address (error_store_address),
     .scan_en             (scan_en)
   );
 
