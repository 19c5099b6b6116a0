--- a/flow/repair.tcl
+++ b/flow/repair.tcl
@@ -7,6 +7,45 @@
   }
 }
 
+# Port buffers
+# Timing-driven global placement may take out the buffer that was put between an input port and its logic, which
+# the ports need. Such a port gets a new buffer at its pin, which the repairs that follow must keep.
+set block [ord::get_db_block]
+set core [$block getCoreArea]
+set buffer_master [[ord::get_db] findMaster BUFx3_ASAP7_75t_SL]
+foreach port [get_ports -filter "direction == input" {lsu_* l2_* mnt_*}] {
+  set name [get_full_name $port]
+  set buffered 0
+  foreach pin [get_pins -quiet -of_objects [get_nets $name]] {
+    if {[string match BUF* [get_property [get_cells -of_objects $pin] ref_name]]} {
+      set buffered 1
+    }
+  }
+  if {$buffered} {
+    continue
+  }
+
+  set stem [regsub -all {[][]} $name _]
+  set bterm [$block findBTerm $name]
+  set port_net [$bterm getNet]
+  set logic_net [odb::dbNet_create $block "${stem}_buffered"]
+  foreach iterm [$port_net getITerms] {
+    $iterm disconnect
+    $iterm connect $logic_net
+  }
+  set buffer [odb::dbInst_create $block $buffer_master "${stem}_port_buffer"]
+  [$buffer findITerm A] connect $port_net
+  [$buffer findITerm Y] connect $logic_net
+
+  set box [$bterm getBBox]
+  set x [expr {max([$core xMin], min([$core xMax] - 2000, ([$box xMin] + [$box xMax]) / 2))}]
+  set y [expr {max([$core yMin], min([$core yMax] - 2000, ([$box yMin] + [$box yMax]) / 2))}]
+  $buffer setLocation $x $y
+  $buffer setPlacementStatus PLACED
+  set_dont_touch [get_cells "${stem}_port_buffer"]
+  puts "Port buffer put back on $name"
+}
+
 # Setup repair on placement parasitics, before legalization
 
 estimate_parasitics -placement
