--- a/rtl/l1d_maint.sv
+++ b/rtl/l1d_maint.sv
@@ -71,13 +71,12 @@
   end
 
   // Access pins
-  // They follow the pins only while no request is crossing, so the core domain samples frozen values.
+  // They load only at an edge at which both the request pin register and the launch register were low, so the
+  // edge that samples mnt_req high takes the master's fields, and they hold from then until the master has
+  // lowered mnt_req and the request has fallen. They have no reset: a maintenance reset that clears the launch
+  // register leaves them steady while the synchronized request falls.
   always_ff @(posedge clk_mnt) begin
-    if (rst_mnt) begin
-      write_held <= 1'b0;
-      address_held <= '0;
-      write_data_held <= '0;
-    end else if (!request) begin
+    if (!request_pin && !request) begin
       write_held <= mnt_we;
       address_held <= mnt_addr;
       write_data_held <= mnt_wdata;
@@ -141,6 +140,11 @@
     .q   (request_synced)
   );
 
+  // The core domain may sample the held fields in any cycle of the synchronized request, a reset of either
+  // domain included.
+  a_held_steady: assert property (@(posedge clk) request_synced === 1'b1 && $past(request_synced) === 1'b1
+    |-> $stable({write_held, address_held, write_data_held}));
+
   // Access and acknowledge
   // The acknowledge has no reset and returns to zero only with the synchronized request. A reset of the
   // core domain alone therefore neither cuts short an acknowledge already raised nor performs an access twice.
