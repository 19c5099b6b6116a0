--- a/flow/spares.tcl
+++ b/flow/spares.tcl
@@ -129,6 +129,9 @@
 set area 0
 dict for {cluster target} $targets {
   lassign $target target_x target_y region
+  # The maintenance cluster stands in the crowded north band, where legalization stretched its rows of 3 um
+  # beyond the cluster's 6 um, so it is laid out in rows of 2 um.
+  set cluster_width [expr {$region eq "maint" ? round(2.0 * $dbu) : $row_width}]
   set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] spare_${cluster}_tie]
   set tie_net [odb::dbNet_create $block spare_${cluster}_tie_lo]
   [$tie findITerm L] connect $tie_net
@@ -152,12 +155,12 @@
   }
   $tie_net setDoNotTouch 1
 
-  set x [expr {$target_x - $row_width / 2}]
+  set x [expr {$target_x - $cluster_width / 2}]
   set y [expr {$target_y - $row_height}]
   set used 0
   foreach inst $members {
     set width [[$inst getMaster] getWidth]
-    if {$used > 0 && $used + $width > $row_width} {
+    if {$used > 0 && $used + $width > $cluster_width} {
       set y [expr {$y + $row_height}]
       set used 0
     }
