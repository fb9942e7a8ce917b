diff -ruN a/model/mxu_model.sv b/model/mxu_model.sv
--- a/model/mxu_model.sv
+++ b/model/mxu_model.sv
@@ -17,6 +17,9 @@
     OP_STORE = 2'd3
   } op_t;
 
+  // Register 5 reads the base layers of release 2.1 with metal revision 1
+  localparam logic [31:0] REVISION = 32'h0000_2101;
+
   class mxu_model;
 
     int          tile_value [CORES][TILES][ROWS][COLUMNS];
@@ -91,5 +94,29 @@
     endfunction
 
   endclass
+
+  // Stall cycles of the grid
+  class mxu_stall_counter;
+
+    logic [31:0] count;
+
+    function new();
+      reset();
+    endfunction
+
+    function void reset();
+      count = '0;
+    endfunction
+
+    // Count a cycle in which some core's head is a MAC or MUL with its beat
+    // landed and no MAC or MUL is granted
+    function logic [31:0] step(logic [CORES-1:0] ready_heads, bit granted);
+      if (ready_heads != '0 && !granted) begin
+        count++;
+      end
+      return count;
+    endfunction
+
+  endclass
 
 endpackage
