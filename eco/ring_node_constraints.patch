diff -ruN a/constraints/mxu_top.sdc b/constraints/mxu_top.sdc
--- a/constraints/mxu_top.sdc
+++ b/constraints/mxu_top.sdc
@@ -114,8 +114,11 @@
 }
 
 # Configuration ring
+# The node number straps are tied by the parent and may change only while the
+# ring domain is in reset. They are timed as ring inputs all the same, so
+# that they need no exception.
 set ring_outside [at_mean_arrival ring_clk]
-set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
+set ring_inputs [get_ports {ring_in_valid ring_in_data* ring_node_id*}]
 set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
 set_input_delay {*}$ring_outside -max 2000 $ring_inputs
 set_input_delay {*}$ring_outside -min 0 $ring_inputs
