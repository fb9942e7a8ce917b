--- a/model/mxu_model.sv
+++ b/model/mxu_model.sv
@@ -17,8 +17,16 @@
     OP_STORE = 2'd3
   } op_t;
 
-  // Register 5 reads the base layers of release 4.0 with metal revision 0
-  localparam logic [31:0] REVISION = 32'h0000_4000;
+  // Register 5 reads the base layers of release 4.0 with metal revision 1
+  localparam logic [31:0] REVISION = 32'h0000_4001;
+
+  // ERROR bit of a STORE address off a 32-byte boundary
+  localparam int ERROR_STORE_ADDRESS = 5;
+
+  // Tell whether a STORE at this address sets that bit
+  function automatic bit store_address_error(logic [31:0] addr);
+    return addr[4:0] != 5'd0;
+  endfunction
 
   class mxu_model;
 
