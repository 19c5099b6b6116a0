--- a/flow/repair.tcl
+++ b/flow/repair.tcl
@@ -7,6 +7,18 @@
   }
 }
 
+# Port buffers
+# Setup repair may take out the buffer that placement put between a port and its logic, which the ports need, so
+# the buffers of the LSU, L2 and maintenance ports are kept as they are.
+foreach port [get_ports {lsu_* l2_* mnt_*}] {
+  foreach pin [get_pins -quiet -of_objects [get_nets [get_full_name $port]]] {
+    set cell [get_cells -of_objects $pin]
+    if {[string match BUF* [get_property $cell ref_name]]} {
+      set_dont_touch $cell
+    }
+  }
+}
+
 # Setup repair on placement parasitics, before legalization
 
 estimate_parasitics -placement
