--- a/tb/fantail_l1d_tb.sv
+++ b/tb/fantail_l1d_tb.sv
@@ -2570,6 +2570,7 @@
     invalidate_only_permille = 0;
     settle();
     forward_invalidate();
+    forward_mark_window();
   endtask
 
   task automatic invalidation_burst(int set, int tag, int offset);
@@ -4143,6 +4144,88 @@
     load(make_ea(SEG_A, set, 0, 0, 1));
   endtask
 
+  // Store S waits for a credit behind four written stores, so the one credit pulse in cycle c puts it on
+  // l2_st_valid in cycle c + 3. An invalidation of an unrelated line is taken in cycle c + offset. A load of S's
+  // bytes after the acknowledge forwards when S was written after the cycle of the invalidation (offsets 0 to 2)
+  // and waits for S's credit when S was written in that cycle or before (offsets 3 and 4).
+  task automatic forward_mark_window();
+    logic [63:0] ea;
+    store_record credited;
+    store_record written;
+    request_record r;
+    int offer_pct;
+    int delay_min;
+    int delay_max;
+    offer_pct = inv_offer_pct;
+    delay_min = credit_delay_min;
+    delay_max = credit_delay_max;
+    inv_offer_pct = 100;
+    credit_delay_min = 0;
+    credit_delay_max = 0;
+    mnt_write(REG_MODE, 32'h1);
+    for (int offset = 0; offset <= 4; offset++) begin
+      string what;
+      what = $sformatf("invalidation in cycle c + %0d", offset);
+      ea = make_ea(SEG_A, 120 + offset, 0, 2);
+      load(ea);
+      settle();
+
+      // every credit held by four written stores, S queued behind them
+      credit_hold = 1;
+      for (int i = 0; i < 4; i++) store(make_ea(SEG_A, 14, next_fresh_tag(), i), random_data(), 16'hFFFF);
+      store(ea, random_data(), 16'h00FF);
+      wait_answered();
+      while (model.unsent.size() > 1) @(negedge clk);
+      cycles(4);
+      if (model.uncredited.size() != 4 || model.unsent.size() != 1) begin
+        fail($sformatf("test: %s, %0d stores written and %0d queued, the case needs 4 and 1", what,
+                       model.uncredited.size(), model.unsent.size()));
+        credit_hold = 0;
+        settle();
+        continue;
+      end
+      credited = model.uncredited[0];
+      written = model.unsent[0];
+
+      // one credit pulse, and the invalidation offered so that it is taken offset cycles later
+      for (int step = 0; step <= 4; step++) begin
+        if (step == offset) invalidate_only(make_line(GSID_A, 60, 3));
+        credit_hold = (step != 0);
+        @(negedge clk);
+      end
+      wait_acks();
+      while (!written.sent) @(negedge clk);
+      if (written.sent_cycle != credited.credit_cycle + 3 || model.last_invalidation != credited.credit_cycle + offset)
+        fail($sformatf("test: %s, credit in cycle %0d, S written in cycle %0d and the invalidation taken in cycle %0d",
+                       what, credited.credit_cycle, written.sent_cycle, model.last_invalidation));
+
+      // the covered load, with S's credit still held
+      accept_log.delete();
+      logging_accepts = 1;
+      covered_load(ea);
+      wait_offers_taken();
+      cycles(12);
+      r = logged(0);
+      if (r == null)
+        fail($sformatf("test: %s, the covered load was not accepted", what));
+      if (r != null && offset <= 2 && !(r.answered && r.answer_cycle == r.accept_cycle + 4))
+        fail($sformatf("%s, S written in c + 3: %s accepted in cycle %0d was %s, expected an answer in cycle %0d",
+                       what, r.describe(), r.accept_cycle,
+                       r.answered ? $sformatf("answered in cycle %0d", r.answer_cycle) : "not answered",
+                       r.accept_cycle + 4));
+      if (r != null && offset >= 3 && r.answered)
+        fail($sformatf("%s, S written in c + 3: %s answered in cycle %0d before S's credit", what, r.describe(),
+                       r.answer_cycle));
+      logging_accepts = 0;
+      credit_hold = 0;
+      settle();
+    end
+    mnt_write(REG_MODE, forwarding_run ? 32'h1 : 32'h5);
+    inv_offer_pct = offer_pct;
+    credit_delay_min = delay_min;
+    credit_delay_max = delay_max;
+  endtask
+
   // Queued stores keep their GVA across a remove, so the same GVA through another segment forwards from them
   task automatic forward_segments();
     insert_segment(SEG_C, GSID_S, 1);
