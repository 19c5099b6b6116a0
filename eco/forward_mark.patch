--- a/rtl/l1d_store_queue.sv
+++ b/rtl/l1d_store_queue.sv
@@ -120,9 +120,11 @@
   end
 
   // Entry state
-  // An invalidation marks every entry already written to the L2, whatever its line, and the mark stops the
-  // entry from forwarding. The L2 may have performed such a write before the write of another agent that
-  // caused the invalidation, and a load accepted after the acknowledge must see that later write.
+  // An invalidation marks every entry that has been on the L2 port in its cycle or before, whatever its line,
+  // and the mark stops the entry from forwarding. The L2 may have performed such a write before the write of
+  // another agent that caused the invalidation, and a load accepted after the acknowledge must see that later
+  // write. An entry whose send is only decided in that cycle reaches the L2 after the invalidation and may
+  // still forward.
   always_ff @(posedge clk) begin
     if (rst) begin
       entry_valid <= '0;
@@ -146,8 +148,7 @@
           if (miss_close[entry_wait_miss[entry]]) begin
             entry_wait[entry] <= 1'b0;
           end
-          if (inv_accept && entry_valid[entry]
-              && (entry_sent[entry] || (send_now && send_entry[entry]))) begin
+          if (inv_accept && entry_valid[entry] && entry_sent[entry]) begin
             entry_marked[entry] <= 1'b1;
           end
         end
