diff -ruN a/model/l1d_ref_pkg.sv b/model/l1d_ref_pkg.sv
--- a/model/l1d_ref_pkg.sv	2026-12-23 15:31:13.205098037 +0000
+++ b/model/l1d_ref_pkg.sv	2026-12-23 15:31:26.797472295 +0000
@@ -264,6 +264,9 @@
     bit saw_miss;
     bit covered;
     bit cover_unsure;
+    bit forward_off;
+    bit forward_unsure;
+    longint mode_epoch;
     bit overlapped;
     bit answered;
     longint answer_cycle;
@@ -277,6 +280,9 @@
       offered_prompt = 0;
       offered_forward = 0;
       cover_unsure = 0;
+      forward_off = 0;
+      forward_unsure = 0;
+      mode_epoch = 0;
       answered = 0;
       answer_cycle = 0;
       for (int i = 0; i < 8; i++) older[i] = null;
@@ -337,6 +343,12 @@
     longint last_invalidation;
     bit forwarding;
 
+    // MODE bit 2 and a write of it in flight
+    bit forward_disable;
+    bit mode_write_open;
+    bit forward_disable_next;
+    longint mode_epoch;
+
     function new(int entries = 32);
       segments = new(entries);
       memory = new();
@@ -344,6 +356,34 @@
       global_floor = 0;
       order = 0;
       forwarding = 1;
+      forward_disable = 0;
+      mode_write_open = 0;
+      forward_disable_next = 0;
+      mode_epoch = 0;
+    endfunction
+
+    // Forward disable
+    // A load taken while a MODE write is between its capture and mnt_ack may act on either value of the bit.
+    function void mode_write_captured(bit value);
+      mode_write_open = 1;
+      forward_disable_next = value;
+      mode_epoch++;
+    endfunction
+
+    function void mode_write_acknowledged();
+      if (!mode_write_open) return;
+      mode_write_open = 0;
+      set_forward_disable(forward_disable_next);
+    endfunction
+
+    function void set_forward_disable(bit value);
+      forward_disable = value;
+      forwarding = !value;
+      mode_epoch++;
+    endfunction
+
+    function bit forward_in_doubt();
+      return mode_write_open && forward_disable_next != forward_disable;
     endfunction
 
     function void set_entries(int entries);
@@ -393,6 +433,9 @@
         foreach (uncredited[i]) if (store_overlaps(uncredited[i], r.gva)) r.matching.push_back(uncredited[i]);
         foreach (unsent[i]) if (store_overlaps(unsent[i], r.gva)) r.matching.push_back(unsent[i]);
         judge_coverage(r);
+        r.forward_off = forward_disable;
+        r.forward_unsure = forward_in_doubt();
+        r.mode_epoch = mode_epoch;
       end
       if (r.mapped && op == OP_STORE) begin
         store_record s;
@@ -454,7 +497,28 @@
     endfunction
 
     function bit forwards(request_record r);
-      return forwarding && r.covered;
+      return r.covered && !r.forward_off && !r.forward_unsure;
+    endfunction
+
+    // A covered load held back by the bit is answered no earlier than 3 cycles after the credit of the youngest
+    // store that covered it, unless every such credit came by the cycle after acceptance. A MODE write after its
+    // acceptance leaves later passes free, so such a load is judged only up to 10 cycles after acceptance.
+    function string check_held_back(request_record r, longint cycle);
+      longint youngest;
+      if (!r.covered || !r.forward_off || r.forward_unsure) return "";
+      if (r.mode_epoch != mode_epoch && cycle > r.accept_cycle + 11) return "";
+      youngest = 0;
+      foreach (r.matching[i]) begin
+        if (!queued_at(r.matching[i], r.accept_cycle)) continue;
+        if (!r.matching[i].credited)
+          return $sformatf("%s answered in cycle %0d with forwarding disabled, before the credit of a covering store",
+                           r.describe(), cycle);
+        if (r.matching[i].credit_cycle > youngest) youngest = r.matching[i].credit_cycle;
+      end
+      if (youngest >= r.accept_cycle + 2 && cycle < youngest + 3)
+        return $sformatf("%s answered in cycle %0d with forwarding disabled, %0d cycles after the last covering credit",
+                         r.describe(), cycle, cycle - youngest);
+      return "";
     endfunction
 
     // An invalidation taken at the pins marks every store already written. A store written in the next edge
@@ -641,6 +705,7 @@
       segments.reset();
       global_floor = memory.seq;
       last_invalidation = -8;
+      set_forward_disable(1);
     endfunction
   endclass
 
diff -ruN a/tb/fantail_l1d_tb.sv b/tb/fantail_l1d_tb.sv
--- a/tb/fantail_l1d_tb.sv	2026-12-23 15:31:13.204928339 +0000
+++ b/tb/fantail_l1d_tb.sv	2026-12-23 15:50:49.294150940 +0000
@@ -96,6 +96,7 @@
   // Clocks
 
   real clk_period_ns;
+  real mnt_shift_ns = 0.0;
 
   initial begin
     clk_period_ns = 1.25;
@@ -108,7 +109,13 @@
   initial begin
     clk_mnt = 1'b0;
     #3.7;
-    forever #5.0 clk_mnt = ~clk_mnt;
+    forever begin
+      #5.0 clk_mnt = ~clk_mnt;
+      if (!clk_mnt && mnt_shift_ns > 0.0) begin
+        #(mnt_shift_ns);
+        mnt_shift_ns = 0.0;
+      end
+    end
   end
 
   // Registers and counters the bench keeps
@@ -266,7 +273,10 @@
   bit count_unknown [COUNTERS];
   bit count_enable_lo;
   bit count_enable_hi;
-  logic [1:0] mode_value;
+  logic [2:0] mode_value;
+  bit mode_write_waiting;
+  bit mode_write_bit;
+  realtime mode_capture_time;
   bit fault_valid;
   logic [1:0] fault_code;
   bit fault_store;
@@ -452,7 +462,7 @@
     end
     count_enable_lo = 1;
     count_enable_hi = 1;
-    mode_value = 2'b01;
+    mode_value = 3'b101;
     fault_valid = 0;
     fault_code = '0;
     fault_store = 0;
@@ -518,7 +528,7 @@
         end
       end
       REG_MODE: begin
-        if (value !== {30'd0, mode_value}) fail($sformatf("MODE reads %h, expected %h", value, {30'd0, mode_value}));
+        if (value !== {29'd0, mode_value}) fail($sformatf("MODE reads %h, expected %h", value, {29'd0, mode_value}));
       end
       REG_FAULT_STATUS, REG_FAULT_ADDR_LO, REG_FAULT_ADDR_HI: begin
         if (fault_exact && start_view.fault_events == end_view.fault_events) begin
@@ -566,7 +576,7 @@
   // Bookkeeping of a completed write
   function automatic void apply_register_write(logic [7:0] addr, logic [31:0] value, register_view_t start_view);
     if (addr == REG_MODE) begin
-      mode_value = value[1:0];
+      mode_value = value[2:0];
       count_enable_lo = value[0];
       count_enable_hi = value[0];
     end else if (addr == REG_FAULT_STATUS && value[0]) begin
@@ -800,6 +810,8 @@
         longint latency;
         problem = model.check_response(r, lsu_rsp_data, lsu_rsp_fault);
         if (problem != "") fail(problem);
+        problem = model.check_held_back(r, cycle);
+        if (problem != "") fail(problem);
         r.answered = 1;
         r.answer_cycle = cycle;
         latency = cycle - r.accept_cycle;
@@ -843,6 +855,14 @@
       end
     end
 
+    // MODE write window
+    if (mode_write_waiting && $realtime > mode_capture_time) begin
+      mode_write_waiting = 0;
+      model.mode_write_captured(mode_write_bit);
+    end
+    if (model.mode_write_open && !mode_write_waiting && mnt_ack === 1'b1 && mnt_we === 1'b1 && mnt_addr == REG_MODE)
+      model.mode_write_acknowledged();
+
     // accepted requests
     accepted_now = 0;
     if (lsu_req_valid && lsu_req_ready === 1'b1 && outputs_judged) begin
@@ -874,6 +894,8 @@
             r.offered_forward = 1;
             r.expect_hit = 1;
             waits_forwarded++;
+          end else if (r.op == OP_LOAD && r.covered && r.forward_unsure) begin
+            r.after_wait = 0;
           end else if (r.op == OP_LOAD && r.cover_unsure) begin
             fail($sformatf("test: %s may or may not forward", r.describe()));
           end
@@ -1206,6 +1228,9 @@
             mnt_snap0 = take_view();
             mnt_deadline = mcycle + 11;
             if (mnt_cmd_write && mnt_cmd_addr == REG_MODE) begin
+              mode_write_waiting = 1;
+              mode_write_bit = mnt_cmd_wdata[2];
+              mode_capture_time = $realtime + 10.0;
               count_enable_lo = count_enable_lo & mnt_cmd_wdata[0];
               count_enable_hi = count_enable_hi | mnt_cmd_wdata[0];
             end
@@ -1223,10 +1248,15 @@
             if (!mnt_overlap) begin
               if (mnt_we) apply_register_write(mnt_addr, mnt_wdata, mnt_snap0);
               else if (mnt_cmd_check) check_register_read(mnt_addr, mnt_rdata, mnt_snap0, mnt_snap1, mnt_snap_taken);
+              if (!mnt_we && mnt_addr == REG_MODE && model.mode_write_open && !mode_write_waiting) begin
+                model.mode_write_open = 0;
+                model.set_forward_disable(mnt_rdata[2]);
+                mode_value = mnt_rdata[2:0];
+              end
             end else if (mnt_we && mnt_addr >= REG_LOADS && mnt_addr <= REG_PARITY_ERRORS) begin
               count_unknown[int'(mnt_addr) - 8] = 1;
             end else if (mnt_we && mnt_addr == REG_MODE) begin
-              mode_value = mnt_wdata[1:0];
+              mode_value = mnt_wdata[2:0];
               count_enable_lo = 0;
               count_enable_hi = 1;
             end
@@ -2653,6 +2683,62 @@
     mnt_write(REG_MODE, 32'h1);
     mnt_write(REG_FAULT_STATUS, 32'h1);
     check_all_registers();
+
+    forward_disable_held();
+    forward_disable_window();
+    mnt_write(REG_MODE, 32'h1);
+    check_all_registers();
+  endtask
+
+  // Forward disable with the credits held back, set and then clear
+  task automatic forward_disable_held();
+    logic [63:0] ea;
+    logic [31:0] value;
+    bit waiting;
+    load(make_ea(SEG_A, 62, 0));
+    settle();
+    for (int disable_bit = 1; disable_bit >= 0; disable_bit--) begin
+      mnt_write(REG_MODE, disable_bit ? 32'h5 : 32'h1);
+      mnt_read(REG_MODE, value);
+      ea = make_ea(SEG_A, 62, 0, disable_bit ? 1 : 2);
+      credit_hold = 1;
+      store(ea, random_data(), 16'hFFFF);
+      wait_answered();
+      waiting_load(ea | 64'(8 * disable_bit));
+      cycles(30);
+      waiting = 0;
+      foreach (outstanding[i]) if (outstanding[i] != null && outstanding[i].op == OP_LOAD) waiting = 1;
+      if (disable_bit && !waiting) fail("a covered load was answered with forward disable set and its credit held");
+      if (!disable_bit && waiting) fail("a covered load waited with forward disable clear");
+      credit_hold = 0;
+      settle();
+    end
+  endtask
+
+  // MODE writes of bit 2 against one covered load, before, inside and after the window, at four phases of clk_mnt
+  task automatic forward_disable_window();
+    logic [63:0] ea;
+    logic [31:0] ignored;
+    int offsets [8];
+    offsets = '{0, 4, 5, 6, 7, 9, 14, 40};
+    for (int phase = 0; phase < 4; phase++) begin
+      mnt_shift_ns = 0.3125;
+      for (int direction = 0; direction < 2; direction++)
+        foreach (offsets[k]) begin
+          mnt_write(REG_MODE, direction ? 32'h1 : 32'h5);
+          ea = make_ea(SEG_A, 62, 0, k % 4);
+          credit_hold = 1;
+          store(ea, random_data(), 16'hFFFF);
+          wait_answered();
+          mnt_start(1, REG_MODE, direction ? 32'h5 : 32'h1);
+          cycles(offsets[k]);
+          covered_load(ea | 64'(8 * (k % 2)));
+          cycles(40);
+          credit_hold = 0;
+          mnt_finish(ignored);
+          settle();
+        end
+    end
   endtask
 
   task automatic test_reset_core();
@@ -2857,8 +2943,8 @@
       wait_out_of_reset();
       while (mnt_busy) @(negedge clk);
       mnt_read(REG_MODE, value, 0);
-      if (value !== 32'h1)
-        fail($sformatf("MODE is %h after a maintenance reset %0d cycles into the sweep, expected 1, never written",
+      if (value !== 32'h5)
+        fail($sformatf("MODE is %h after a maintenance reset %0d cycles into the sweep, expected 5, never written",
                        value, offset));
       mnt_read(REG_LOADS, value, 0);
       if (value !== 32'h0 && value !== written)
@@ -3675,7 +3761,9 @@
   // ready, and a store and a load that it covers follow; the stores queued before the reset must be gone.
   task automatic forward_reset_core();
     int first;
+    logic [31:0] value;
     for (int round = 0; round < 3; round++) begin
+      mnt_write(REG_MODE, 32'h1);
       insert_segment(SEG_A, GSID_A, 0);
       insert_segment(SEG_C, GSID_S, 1);
       insert_segment(SEG_D, GSID_S, 1);
@@ -3715,6 +3803,7 @@
       settle();
       logging_accepts = 0;
       reset_noise = 0;
+      mnt_read(REG_MODE, value);
 
       // an offer held through the reset may be taken ahead of the insert
       first = -1;
@@ -3757,6 +3846,7 @@
     covered_load(make_ea(SEG_A, 61, 0, 1, 1));
     while (mnt_busy) @(negedge clk);
     mnt_read(REG_LOAD_MISSES, value);
+    mnt_read(REG_MODE, value);
     answer_held("after rst_mnt_n");
     credit_hold = 0;
     settle();
@@ -4075,6 +4165,9 @@
     rst_n = 1'b1;
     wait_out_of_reset();
     read_config();
+    mode_write_waiting = 0;
+    mnt_read(REG_MODE, ignored);
+    if (forwarding_run) mnt_write(REG_MODE, 32'h1);
 
     case (test_name)
       "basic": test_basic();
