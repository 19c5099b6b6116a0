diff -ruN a/model/l1d_ref_pkg.sv b/model/l1d_ref_pkg.sv
--- a/model/l1d_ref_pkg.sv
+++ b/model/l1d_ref_pkg.sv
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
@@ -454,7 +497,49 @@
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
+    endfunction
+
+    // Answer of a covered load that the bit holds back, once the stores it overlapped at acceptance are credited
+    // (-1 before that). Each wait ends with the credit of the oldest of them still queued, and the load is in S3
+    // again 4 cycles later, where a store credited in the cycle before or later still counts as queued.
+    function longint held_answer(request_record r);
+      longint stage;
+      stage = r.accept_cycle + 3;
+      forever begin
+        longint wait_end;
+        wait_end = -1;
+        foreach (r.matching[i]) begin
+          store_record s;
+          s = r.matching[i];
+          if (!queued_at(s, r.accept_cycle)) continue;
+          if (!s.credited) return -1;
+          if (s.credit_cycle >= stage - 1 && (wait_end < 0 || s.credit_cycle < wait_end)) wait_end = s.credit_cycle;
+        end
+        if (wait_end < 0) return stage + 1;
+        stage = wait_end + 4;
+      end
     endfunction
 
     // An invalidation taken at the pins marks every store already written. A store written in the next edge
@@ -641,6 +726,7 @@
       segments.reset();
       global_floor = memory.seq;
       last_invalidation = -8;
+      set_forward_disable(1);
     endfunction
   endclass
 
diff -ruN a/tb/fantail_l1d_tb.sv b/tb/fantail_l1d_tb.sv
--- a/tb/fantail_l1d_tb.sv
+++ b/tb/fantail_l1d_tb.sv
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
@@ -266,7 +273,13 @@
   bit count_unknown [COUNTERS];
   bit count_enable_lo;
   bit count_enable_hi;
-  logic [1:0] mode_value;
+  logic [2:0] mode_value;
+  bit mode_write_waiting;
+  bit mode_write_bit;
+  realtime mode_capture_time;
+  bit mode_launch_waiting;
+  longint mode_launch_edge;
+  longint last_beat_cycle;
   bit fault_valid;
   logic [1:0] fault_code;
   bit fault_store;
@@ -311,7 +324,7 @@
   bit workload_watch;
 
   // Maintenance master
-  typedef enum int {M_IDLE, M_REQ, M_DROP, M_HELD} mnt_state_t;
+  typedef enum int {M_IDLE, M_REQ, M_LATE, M_DROP, M_HELD} mnt_state_t;
   mnt_state_t mnt_state;
   longint mcycle;
   bit mnt_reset_seen;
@@ -327,6 +340,8 @@
   bit mnt_cmd_check;
   bit mnt_cmd_hold;
   int mnt_hold_after;
+  int mnt_drop_after;
+  int mnt_late_left;
   bit mnt_drop_payload;
   logic [7:0] mnt_drop_addr;
   logic [31:0] mnt_drop_wdata;
@@ -452,7 +467,7 @@
     end
     count_enable_lo = 1;
     count_enable_hi = 1;
-    mode_value = 2'b01;
+    mode_value = 3'b101;
     fault_valid = 0;
     fault_code = '0;
     fault_store = 0;
@@ -518,7 +533,7 @@
         end
       end
       REG_MODE: begin
-        if (value !== {30'd0, mode_value}) fail($sformatf("MODE reads %h, expected %h", value, {30'd0, mode_value}));
+        if (value !== {29'd0, mode_value}) fail($sformatf("MODE reads %h, expected %h", value, {29'd0, mode_value}));
       end
       REG_FAULT_STATUS, REG_FAULT_ADDR_LO, REG_FAULT_ADDR_HI: begin
         if (fault_exact && start_view.fault_events == end_view.fault_events) begin
@@ -566,7 +581,7 @@
   // Bookkeeping of a completed write
   function automatic void apply_register_write(logic [7:0] addr, logic [31:0] value, register_view_t start_view);
     if (addr == REG_MODE) begin
-      mode_value = value[1:0];
+      mode_value = value[2:0];
       count_enable_lo = value[0];
       count_enable_hi = value[0];
     end else if (addr == REG_FAULT_STATUS && value[0]) begin
@@ -785,6 +800,7 @@
       if (driven_beat == 3) begin
         miss_open[l2_fill_id] = 0;
         refill_log.push_back(miss_line[l2_fill_id]);
+        last_beat_cycle = cycle;
       end
     end
 
@@ -800,6 +816,8 @@
         longint latency;
         problem = model.check_response(r, lsu_rsp_data, lsu_rsp_fault);
         if (problem != "") fail(problem);
+        problem = model.check_held_back(r, cycle);
+        if (problem != "") fail(problem);
         r.answered = 1;
         r.answer_cycle = cycle;
         latency = cycle - r.accept_cycle;
@@ -843,6 +861,22 @@
       end
     end
 
+    // MODE write window
+    if (mode_write_waiting && $realtime > mode_capture_time) begin
+      mode_write_waiting = 0;
+      model.mode_write_captured(mode_write_bit);
+    end
+
+    // First clk edge after the launch register rises, 10 ns after the capture. The synchronizer's first flop
+    // takes the request at this edge and its second flop at the next, and the write acts at the end of the cycle
+    // after that.
+    if (mode_launch_waiting && $realtime > mode_capture_time + 10.0) begin
+      mode_launch_waiting = 0;
+      mode_launch_edge = cycle;
+    end
+    if (model.mode_write_open && !mode_write_waiting && mnt_ack === 1'b1 && mnt_we === 1'b1 && mnt_addr == REG_MODE)
+      model.mode_write_acknowledged();
+
     // accepted requests
     accepted_now = 0;
     if (lsu_req_valid && lsu_req_ready === 1'b1 && outputs_judged) begin
@@ -874,6 +908,8 @@
             r.offered_forward = 1;
             r.expect_hit = 1;
             waits_forwarded++;
+          end else if (r.op == OP_LOAD && r.covered && r.forward_unsure) begin
+            r.after_wait = 0;
           end else if (r.op == OP_LOAD && r.cover_unsure) begin
             fail($sformatf("test: %s may or may not forward", r.describe()));
           end
@@ -1172,7 +1208,7 @@
     if (mnt_quiet && mnt_ack === 1'b1) fail("mnt_ack high while the maintenance domain is in reset");
 
     if (!rst_mnt_n) begin
-      if (mnt_state == M_REQ || mnt_state == M_DROP) begin
+      if (mnt_state == M_REQ || mnt_state == M_LATE || mnt_state == M_DROP) begin
         if (mnt_cmd_hold) begin
           mnt_state = M_HELD;
         end else begin
@@ -1206,6 +1242,10 @@
             mnt_snap0 = take_view();
             mnt_deadline = mcycle + 11;
             if (mnt_cmd_write && mnt_cmd_addr == REG_MODE) begin
+              mode_write_waiting = 1;
+              mode_launch_waiting = 1;
+              mode_write_bit = mnt_cmd_wdata[2];
+              mode_capture_time = $realtime + 10.0;
               count_enable_lo = count_enable_lo & mnt_cmd_wdata[0];
               count_enable_hi = count_enable_hi | mnt_cmd_wdata[0];
             end
@@ -1223,16 +1263,26 @@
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
-            mnt_req <= 1'b0;
-            mnt_deadline = mcycle + 11;
-            mnt_state = M_DROP;
+            if (mnt_drop_after > 0) begin
+              mnt_late_left = mnt_drop_after;
+              mnt_state = M_LATE;
+            end else begin
+              mnt_req <= 1'b0;
+              mnt_deadline = mcycle + 11;
+              mnt_state = M_DROP;
+            end
           end else begin
             if (fall) fail("mnt_ack fell while mnt_req was high");
             if (mcycle > mnt_deadline) begin
@@ -1241,6 +1291,17 @@
             end
           end
         end
+        // mnt_req held for some cycles after the acknowledge, which must stay high meanwhile
+        M_LATE: begin
+          if (fall) fail("mnt_ack fell while mnt_req was still high after the acknowledge");
+          if (!mnt_we && mnt_rdata !== mnt_rdata_seen) fail("mnt_rdata changed while mnt_ack was high");
+          mnt_late_left--;
+          if (mnt_late_left <= 0) begin
+            mnt_req <= 1'b0;
+            mnt_deadline = mcycle + 11;
+            mnt_state = M_DROP;
+          end
+        end
         M_DROP: begin
           if (fall) begin
             mnt_state = M_IDLE;
@@ -1637,6 +1698,13 @@
     read_line(SEG_A, 11, 0);
     settle();
     forward_store_chunk();
+
+    // the same cases with forward disable set, where every covered load waits as a partly covered one
+    if (forwarding_run) begin
+      mnt_write(REG_MODE, 32'h5);
+      forward_store_chunk();
+      mnt_write(REG_MODE, 32'h1);
+    end
   endtask
 
   // A full set, a miss with its refill held, and a burst of requests around one refill beat
@@ -2388,11 +2456,27 @@
     load(make_ea(SEG_A, set, tag, chunk, 1));
   endtask
 
+  // Every GSID bit of every entry as 1 and as 0, seen in the miss request of a load through it. The inserts
+  // fill the entries in order from an empty buffer. The first pass maps ones above the complement of the entry
+  // number, and the second zeros above the entry number.
+  task automatic segment_gsid_sweep(int entries);
+    for (int pass = 0; pass < 2; pass++) begin
+      for (int entry = 0; entry < entries; entry++)
+        insert_segment(36'h3_0000_0000 + 36'(entry), pass ? {40'h0, 6'(entry)} : {40'hFF_FFFF_FFFF, ~6'(entry)}, 0);
+      settle();
+      for (int entry = 0; entry < entries; entry++) load(make_ea(36'h3_0000_0000 + 36'(entry), 20, pass, entry % 4));
+      settle();
+      for (int entry = 0; entry < entries; entry++) remove_segment(36'h3_0000_0000 + 36'(entry));
+      settle();
+    end
+  endtask
+
   task automatic test_segments();
     int entries;
     logic [35:0] numbers [$];
     logic [35:0] number;
     entries = model.segments.entries;
+    segment_gsid_sweep(entries);
 
     // every entry filled, each insert followed at once by a load and a store through it
     for (int i = 0; i < entries; i++) begin
@@ -2653,6 +2737,300 @@
     mnt_write(REG_MODE, 32'h1);
     mnt_write(REG_FAULT_STATUS, 32'h1);
     check_all_registers();
+
+    // the master lowers mnt_req 1 to 3 cycles after the acknowledge, and mnt_ack must wait for it
+    for (int late = 1; late <= 3; late++) begin
+      logic [31:0] written;
+      mnt_drop_after = late;
+      written = 32'h7000_0000 + 32'(late);
+      mnt_write(REG_LOADS, written);
+      mnt_read(REG_LOADS, value);
+      if (value !== written) fail($sformatf("LOADS reads %h after a write of %h with a late drop", value, written));
+      mnt_read(REG_MODE, value);
+    end
+    mnt_drop_after = 0;
+    mnt_write(REG_LOADS, 32'h0);
+
+    test_forward_disable();
+  endtask
+
+  // Forward disable: MODE bit 2 against covered loads. The maint run ends with these cases, and
+  // +test=forward_disable runs them alone.
+  task automatic test_forward_disable();
+    load(make_ea(SEG_A, 62, 0));
+    settle();
+    forward_disable_held();
+    forward_disable_stores();
+    forward_disable_open_miss();
+    forward_disable_window();
+    mnt_write(REG_MODE, forwarding_run ? 32'h1 : 32'h5);
+    check_all_registers();
+  endtask
+
+  // Forward disable with the credits held back, set and then clear
+  task automatic forward_disable_held();
+    logic [63:0] ea;
+    logic [31:0] value;
+    bit waiting;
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
+  // Two and three stores covering one doubleword with the bit set, the first credit 2 or 5 cycles after the
+  // load and the others 1 to 4 cycles apart. The answer cycle follows from the credits alone.
+  task automatic forward_disable_stores();
+    logic [15:0] masks [3];
+    masks = '{16'h00FF, 16'h0FF0, 16'h003C};
+    mnt_write(REG_MODE, 32'h5);
+    for (int count = 2; count <= 3; count++)
+      for (int gap = 1; gap <= 4; gap++)
+        for (int first = 2; first <= 5; first += 3) begin
+          logic [63:0] ea;
+          request_record r;
+          string what;
+          ea = make_ea(SEG_A, 62, 0, gap % 4);
+          what = $sformatf("%0d covering stores, first credit %0d cycles after the load, then %0d apart", count,
+                           first, gap);
+          credit_hold = 1;
+          for (int i = 0; i < count; i++) store(ea, random_data(), masks[i]);
+          wait_answered();
+          cycles(8);
+          if (model.uncredited.size() != count) fail($sformatf("test: %s, %0d stores written", what,
+                                                                  model.uncredited.size()));
+          mark_counters();
+          accept_log.delete();
+          logging_accepts = 1;
+          covered_load(ea);
+          while (accept_log.size() == 0) @(negedge clk);
+          cycles(first - 2);
+
+          // one credit at a time
+          for (int i = 0; i < count; i++) begin
+            credit_hold = 0;
+            @(negedge clk);
+            credit_hold = 1;
+            if (i < count - 1) cycles(gap - 1);
+          end
+          wait_answered();
+          logging_accepts = 0;
+          credit_hold = 0;
+          settle();
+
+          r = logged(0);
+          if (r == null) continue;
+          for (int i = 0; i < r.matching.size(); i++)
+            if (r.matching[i].credit_cycle != r.accept_cycle + first + i * gap)
+              fail($sformatf("test: %s, store %0d credited %0d cycles after the load", what, i,
+                             r.matching[i].credit_cycle - r.accept_cycle));
+          if (!r.covered) fail($sformatf("test: %s, the load was not covered", what));
+          else if (r.answer_cycle != model.held_answer(r))
+            fail($sformatf("%s: %s answered in cycle %0d (accepted in %0d), expected %0d", what, r.describe(),
+                           r.answer_cycle, r.accept_cycle, model.held_answer(r)));
+          check_counters(what, 0, 0, 1);
+        end
+  endtask
+
+  // With the bit set, a covered load whose store is credited in the load's S2 cycle finds an open miss on its
+  // line in S3. It waits for the last beat of that miss and then hits, with no second miss request (R39).
+  task automatic forward_disable_open_miss();
+    for (int round = 0; round < 2; round++) begin
+      logic [63:0] ea;
+      line_addr_t line;
+      store_record s;
+      request_record r;
+      int tag;
+      int from;
+      tag = next_fresh_tag();
+      ea = make_ea(SEG_A, 63, tag, 1 + round);
+      line = make_line(GSID_A, 63, tag);
+      from = miss_log.size();
+      credit_hold = 1;
+      store(ea, random_data(), 16'hFFFF);
+      wait_answered();
+      cycles(8);
+      s = (model.uncredited.size() == 1) ? model.uncredited[0] : null;
+
+      // this load misses, and its miss request waits for the store's credit
+      load(make_ea(SEG_A, 63, tag, 3, round));
+      cycles(8);
+      accept_log.delete();
+      logging_accepts = 1;
+      covered_load(ea | 64'(8 * round));
+      cycles(1);
+      credit_hold = 0;
+      wait_answered();
+      logging_accepts = 0;
+      settle();
+
+      r = logged(0);
+      if (s == null || r == null) begin
+        fail("test: open miss case, the store was not written alone");
+        continue;
+      end
+      if (s.credit_cycle != r.accept_cycle + 1)
+        fail($sformatf("test: open miss case, the credit came %0d cycles after the load",
+                       s.credit_cycle - r.accept_cycle));
+      if (!r.covered) fail("test: open miss case, the load was not covered");
+      if (misses_on_line(line, from) != 1)
+        fail($sformatf("open miss case: %0d miss requests for line %h, expected 1", misses_on_line(line, from), line));
+      if (r.answer_cycle != last_beat_cycle + 5)
+        fail($sformatf("open miss case: %s answered in cycle %0d, 5 cycles after the last beat in %0d expected",
+                       r.describe(), r.answer_cycle, last_beat_cycle));
+    end
+  endtask
+
+  // MODE writes of bit 2 against covered loads at four phases of clk_mnt against clk. The access cycle follows
+  // from the launch edge, so a load in S3 in that cycle acts on the old value and one in S2 or S1 on the new.
+  task automatic forward_disable_window();
+    longint launch_delay;
+    for (int phase = 0; phase < 4; phase++) begin
+      mnt_shift_ns = 0.3125;
+      forward_disable_stream(phase, launch_delay);
+      for (int place = 0; place < 5; place++) forward_disable_single(phase, place, launch_delay);
+    end
+  endtask
+
+  // A write that sets the bit meets one covered load per cycle. The loads accepted before the launch edge pass
+  // S3 by the access cycle and are forwarded. The one accepted at that edge is the first to be held, and every
+  // load after it waits for the credit too.
+  task automatic forward_disable_stream(input int phase, output longint launch_delay);
+    logic [63:0] ea;
+    logic [31:0] ignored;
+    longint raise_cycle;
+    store_record s;
+    request_record first_held;
+    int first_index;
+    string what;
+    bit accepted [longint];
+    what = $sformatf("write setting bit 2, phase %0d", phase);
+    mnt_write(REG_MODE, 32'h1);
+    ea = make_ea(SEG_A, 62, 0, phase % 4);
+    credit_hold = 1;
+    store(ea, random_data(), 16'hFFFF);
+    wait_answered();
+    cycles(8);
+    s = (model.uncredited.size() == 1) ? model.uncredited[0] : null;
+    accept_log.delete();
+    logging_accepts = 1;
+    mnt_start(1, REG_MODE, 32'h5);
+    raise_cycle = cycle;
+    for (int i = 0; i < 28; i++) covered_load(ea | 64'(8 * (i % 2)));
+    mnt_finish(ignored);
+    cycles(10);
+    credit_hold = 0;
+    settle();
+    logging_accepts = 0;
+    launch_delay = mode_launch_edge - raise_cycle;
+
+    if (s == null) begin
+      fail($sformatf("test: %s, the store was not written alone", what));
+      return;
+    end
+    // Keep the first held load by its index. In Verilator a handle copied from a variable declared in the loop
+    // followed that variable into the later passes.
+    first_index = -1;
+    foreach (accept_log[i]) begin
+      bit forwarded;
+      accepted[accept_log[i].accept_cycle] = 1;
+      if (!accept_log[i].covered) continue;
+      forwarded = accept_log[i].answer_cycle == accept_log[i].accept_cycle + 4 &&
+                  accept_log[i].answer_cycle < s.credit_cycle;
+      if (first_index < 0 && !forwarded) first_index = i;
+      if (first_index >= 0 && forwarded)
+        fail($sformatf("%s: %s forwarded after %s waited", what, accept_log[i].describe(),
+                       accept_log[first_index].describe()));
+      if (!forwarded && accept_log[i].answer_cycle <= s.credit_cycle)
+        fail($sformatf("%s: %s answered in cycle %0d (accepted in %0d), before the credit in %0d", what,
+                       accept_log[i].describe(), accept_log[i].answer_cycle, accept_log[i].accept_cycle,
+                       s.credit_cycle));
+    end
+    first_held = (first_index >= 0) ? accept_log[first_index] : null;
+    for (longint moment = mode_launch_edge - 1; moment <= mode_launch_edge + 1; moment++)
+      if (!accepted.exists(moment)) fail($sformatf("test: %s, no covered load accepted in cycle %0d", what, moment));
+    if (first_held == null) begin
+      fail($sformatf("%s: no covered load waited", what));
+    end else begin
+      if (first_held.accept_cycle != mode_launch_edge)
+        fail($sformatf("%s: the first covered load held back was accepted in cycle %0d, the launch edge is %0d",
+                       what, first_held.accept_cycle, mode_launch_edge));
+      if (first_held.answer_cycle != model.held_answer(first_held))
+        fail($sformatf("%s: %s answered in cycle %0d, expected %0d", what, first_held.describe(),
+                       first_held.answer_cycle, model.held_answer(first_held)));
+    end
+  endtask
+
+  // A write that clears the bit meets one covered load, accepted before the window (place 0), in S3, S2 or S1
+  // in the access cycle (1 to 3), or after mnt_ack rises (4). The first two wait for the credit.
+  task automatic forward_disable_single(int phase, int place, longint launch_delay);
+    logic [63:0] ea;
+    logic [31:0] ignored;
+    longint raise_cycle;
+    longint target;
+    store_record s;
+    request_record r;
+    string what;
+    int offsets [4];
+    offsets = '{-10, -1, 0, 1};
+    what = $sformatf("write clearing bit 2, phase %0d, load %s", phase,
+                     (place == 0) ? "before the window" : (place == 4) ? "after mnt_ack" :
+                     $sformatf("in S%0d in the access cycle", 4 - place));
+    mnt_write(REG_MODE, 32'h5);
+    ea = make_ea(SEG_A, 62, 0, (phase + place) % 4);
+    credit_hold = 1;
+    store(ea, random_data(), 16'hFFFF);
+    wait_answered();
+    cycles(8);
+    s = (model.uncredited.size() == 1) ? model.uncredited[0] : null;
+    accept_log.delete();
+    logging_accepts = 1;
+    mnt_start(1, REG_MODE, 32'h1);
+    raise_cycle = cycle;
+    if (place < 4) begin
+      target = raise_cycle + launch_delay + offsets[place];
+      while (cycle < target - 2) @(negedge clk);
+      covered_load(ea | 64'(8 * (place % 2)));
+      mnt_finish(ignored);
+    end else begin
+      mnt_finish(ignored);
+      covered_load(ea | 64'(8 * (place % 2)));
+    end
+    cycles(20);
+    credit_hold = 0;
+    settle();
+    logging_accepts = 0;
+
+    r = logged(0);
+    if (s == null || r == null) begin
+      fail($sformatf("test: %s, the store was not written alone", what));
+      return;
+    end
+    if (mode_launch_edge != raise_cycle + launch_delay)
+      fail($sformatf("test: %s, launch edge %0d cycles after the request, %0d in the stream", what,
+                     mode_launch_edge - raise_cycle, launch_delay));
+    if (place < 4 && r.accept_cycle != target)
+      fail($sformatf("test: %s, accepted in cycle %0d, the case needs %0d", what, r.accept_cycle, target));
+    if (place <= 1) begin
+      if (r.answer_cycle != model.held_answer(r))
+        fail($sformatf("%s: %s answered in cycle %0d (accepted in %0d, credit in %0d), expected %0d", what,
+                       r.describe(), r.answer_cycle, r.accept_cycle, s.credit_cycle, model.held_answer(r)));
+    end else if (r.answer_cycle != r.accept_cycle + 4) begin
+      fail($sformatf("%s: %s answered in cycle %0d (accepted in %0d), expected forwarded 4 cycles later", what,
+                     r.describe(), r.answer_cycle, r.accept_cycle));
+    end
   endtask
 
   task automatic test_reset_core();
@@ -2857,8 +3235,8 @@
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
@@ -3247,6 +3625,9 @@
       if (s != null && r != null && s.credit_cycle - r.accept_cycle != d)
         fail($sformatf("%s: the credit came %0d cycles after the load", what, s.credit_cycle - r.accept_cycle));
       if (r != null && r.covered != (d > 0)) fail($sformatf("%s: covered is %0d", what, r.covered));
+      if (r != null && resident && model.forward_disable && r.answer_cycle != model.held_answer(r))
+        fail($sformatf("%s, forward disable set: %s answered in cycle %0d (accepted in %0d), expected %0d", what,
+                       r.describe(), r.answer_cycle, r.accept_cycle, model.held_answer(r)));
       settle();
       if (!resident && d != 0) check_misses(what, line, from, (d > 0) ? 0 : 1, 1);
     end
@@ -3675,7 +4056,9 @@
   // ready, and a store and a load that it covers follow; the stores queued before the reset must be gone.
   task automatic forward_reset_core();
     int first;
+    logic [31:0] value;
     for (int round = 0; round < 3; round++) begin
+      mnt_write(REG_MODE, 32'h1);
       insert_segment(SEG_A, GSID_A, 0);
       insert_segment(SEG_C, GSID_S, 1);
       insert_segment(SEG_D, GSID_S, 1);
@@ -3696,7 +4079,7 @@
       external_write_permille = 0;
       invalidate_only_permille = 0;
       command_queue.delete();
-      credit_hold = 0;
+      credit_hold = 1;
       credit_delay_max = 4;
 
       insert_segment(SEG_A, GSID_A, 0);
@@ -3712,9 +4095,16 @@
       if (first_accept_edge != first_ready_edge)
         fail($sformatf("the insert offered through the reset was taken in cycle %0d, ready rose in cycle %0d",
                        first_accept_edge, first_ready_edge));
+
+      // the reset set forward disable again, so the covered load waits for the credit that is held
+      cycles(30);
+      if (covered_outstanding() != 1)
+        fail($sformatf("%0d covered loads wait after rst_n with the credits held, expected 1", covered_outstanding()));
+      credit_hold = 0;
       settle();
       logging_accepts = 0;
       reset_noise = 0;
+      mnt_read(REG_MODE, value);
 
       // an offer held through the reset may be taken ahead of the insert
       first = -1;
@@ -3723,45 +4113,62 @@
       for (int i = first + 3; i < first + 5; i++)
         if (logged(i) != null && logged(i).overlapped) fail("a load after rst_n overlapped a store from before it");
     end
-    expect_forwarded(0);
+
+    // the covered load after each reset was held by the bit and is the only one not forwarded
+    if (forwarding_run) mnt_write(REG_MODE, 32'h1);
+    expect_forwarded(3);
   endtask
 
   // rst_mnt_n alone while covered loads run, with a core load in the first clk cycle after it and a maintenance
-  // read in the first clk_mnt cycle after it
+  // read in the first clk_mnt cycle after it. The reset leaves forward disable as it was, so with the bit set
+  // no covered load may be answered while the credits are held.
   task automatic forward_reset_mnt();
     logic [31:0] value;
     map_common_segments();
     load(make_ea(SEG_A, 61, 0));
     settle();
-    mark_counters();
-    credit_hold = 1;
-    store(make_ea(SEG_A, 61, 0, 1), random_data(), 16'hFFFF);
-    store(make_ea(SEG_A, 61, 0, 2), random_data(), 16'h00FF);
-    wait_answered();
-    mnt_start(0, REG_LOADS, '0, 0);
-    while (mnt_req !== 1'b1) @(negedge clk);
-    repeat (2) @(posedge clk_mnt);
-    @(negedge clk);
-    rst_mnt_n = 1'b0;
-    for (int i = 0; i < 6; i++) begin
-      covered_load(make_ea(SEG_A, 61, 0, 1, i % 2));
-      cycles(pick(1, 8));
-    end
-    store(make_ea(SEG_A, 61, 0, 3), random_data(), 16'hFFFF);
-    covered_load(make_ea(SEG_A, 61, 0, 3, 0));
-    covered_load(make_ea(SEG_A, 61, 0, 2, 0));
-    answer_held("rst_mnt_n");
-    repeat (4) @(posedge clk_mnt);
-    @(negedge clk);
-    rst_mnt_n = 1'b1;
-    covered_load(make_ea(SEG_A, 61, 0, 1, 1));
-    while (mnt_busy) @(negedge clk);
-    mnt_read(REG_LOAD_MISSES, value);
-    answer_held("after rst_mnt_n");
-    credit_hold = 0;
-    settle();
-    check_counters("rst_mnt_n", 0, 0, 0);
-    expect_forwarded(0);
+    for (int disable_bit = 0; disable_bit < 2; disable_bit++) begin
+      mnt_write(REG_MODE, disable_bit ? 32'h5 : 32'h1);
+      mark_counters();
+      credit_hold = 1;
+      store(make_ea(SEG_A, 61, 0, 1), random_data(), 16'hFFFF);
+      store(make_ea(SEG_A, 61, 0, 2), random_data(), 16'h00FF);
+      wait_answered();
+      accept_log.delete();
+      logging_accepts = 1;
+      mnt_start(0, REG_LOADS, '0, 0);
+      while (mnt_req !== 1'b1) @(negedge clk);
+      repeat (2) @(posedge clk_mnt);
+      @(negedge clk);
+      rst_mnt_n = 1'b0;
+      for (int i = 0; i < 6; i++) begin
+        covered_load(make_ea(SEG_A, 61, 0, 1, i % 2));
+        cycles(pick(1, 8));
+      end
+      store(make_ea(SEG_A, 61, 0, 3), random_data(), 16'hFFFF);
+      covered_load(make_ea(SEG_A, 61, 0, 3, 0));
+      covered_load(make_ea(SEG_A, 61, 0, 2, 0));
+      answer_held("rst_mnt_n");
+      repeat (4) @(posedge clk_mnt);
+      @(negedge clk);
+      rst_mnt_n = 1'b1;
+      covered_load(make_ea(SEG_A, 61, 0, 1, 1));
+      while (mnt_busy) @(negedge clk);
+      mnt_read(REG_LOAD_MISSES, value);
+      mnt_read(REG_MODE, value);
+      answer_held("after rst_mnt_n");
+      cycles(20);
+      foreach (accept_log[i])
+        if (disable_bit && accept_log[i].covered && accept_log[i].answered)
+          fail($sformatf("%s answered with forward disable set and the credits held, across rst_mnt_n",
+                         accept_log[i].describe()));
+      logging_accepts = 0;
+      credit_hold = 0;
+      settle();
+      check_counters("rst_mnt_n", 0, 0, 0);
+      if (!disable_bit) expect_forwarded(0);
+    end
+    mnt_write(REG_MODE, forwarding_run ? 32'h1 : 32'h5);
   endtask
 
   // Heavy overlap: six chunks of three lines, one of them reached through two segments of one GSID
@@ -3911,6 +4318,7 @@
 
   initial begin
     logic [31:0] ignored;
+    string randstate;
     model = new(32);
     test_name = "basic";
     seed = 1;
@@ -4028,6 +4436,8 @@
     mnt_cmd_check = 0;
     mnt_cmd_hold = 0;
     mnt_hold_after = 20;
+    mnt_drop_after = 0;
+    mnt_late_left = 0;
     mnt_drop_payload = 0;
     mnt_drop_addr = '0;
     mnt_drop_wdata = '0;
@@ -4042,6 +4452,10 @@
     rdata_kept = '0;
     rdata_kept_valid = 0;
     ack_rise_time = 0.0;
+    mode_write_waiting = 0;
+    mode_launch_waiting = 0;
+    mode_launch_edge = 0;
+    last_beat_cycle = 0;
     foreach (view_time[i]) view_time[i] = 0.0;
 
     // pins at rest, both domains in reset
@@ -4076,6 +4490,13 @@
     wait_out_of_reset();
     read_config();
 
+    // The start-up accesses of MODE put the random state back, so that every run draws the stimulus of the final
+    randstate = process::self().get_randstate();
+    mode_write_waiting = 0;
+    mnt_read(REG_MODE, ignored);
+    if (forwarding_run) mnt_write(REG_MODE, 32'h1);
+    process::self().set_randstate(randstate);
+
     case (test_name)
       "basic": test_basic();
       "store_chunk": test_store_chunk();
@@ -4084,6 +4505,10 @@
       "invalidate": test_invalidate();
       "segments": test_segments();
       "maint": test_maint();
+      "forward_disable": begin
+        map_common_segments();
+        test_forward_disable();
+      end
       "reset_core": test_reset_core();
       "reset_mnt": test_reset_mnt();
       "random": test_random();
diff --git a/tests/cases/fourstate_tb.sv b/tests/cases/fourstate_tb.sv
--- a/tests/cases/fourstate_tb.sv
+++ b/tests/cases/fourstate_tb.sv
@@ -440,7 +440,7 @@
     @(negedge clk_mnt);
     rst_mnt_n = 1'b1;
     maintenance(1'b0, 8'h01, '0, rdata);
-    if (rdata !== 32'h1) report($sformatf("MODE reads %h after the maintenance reset", rdata));
+    if (rdata !== 32'h5) report($sformatf("MODE reads %h after the maintenance reset", rdata));
 
     // Remove
     remove(SEGMENT, 2'd0);
