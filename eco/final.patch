diff --git a/rtl/fantail_l1d.sv b/rtl/fantail_l1d.sv
index cf60ff3..7ac616a 100644
--- a/rtl/fantail_l1d.sv
+++ b/rtl/fantail_l1d.sv
@@ -212,6 +212,10 @@ module fantail_l1d #(
   logic [7:0]   store_line_match;
   logic         s3_store_overlap;
   logic         s3_store_line_match;
+  logic [7:0]   s3_store_bytes;
+  logic [7:0]   byte_covered;
+  logic [63:0]  s2_forward_select;
+  logic         s2_covered;
   logic         bypass_store;
   logic [7:0]   bypass_write;
   logic [15:0]  store_mask;
@@ -242,6 +246,8 @@ module fantail_l1d #(
   logic [7:0]   s3_way_valid;
   logic [7:0]   s3_overlap;
   logic [7:0]   s3_line_match;
+  logic [63:0]  s3_forward_select;
+  logic         s3_covered;
   logic         s3_load;
   logic         s3_store;
   logic         s3_invalidate;
@@ -255,6 +261,7 @@ module fantail_l1d #(
   logic         store_replay;
   logic         replay_now;
   logic         load_hit_done;
+  logic         load_forward_done;
   logic         load_allocate;
   logic         store_enter;
   logic         store_hit_enter;
@@ -266,6 +273,7 @@ module fantail_l1d #(
   logic [127:0] chain_east;
   logic [127:0] way_select;
   logic [127:0] chain [8];
+  logic [63:0]  load_data;
 
   // invalidations
   typedef enum logic [1:0] {
@@ -292,6 +300,10 @@ module fantail_l1d #(
   logic [7:0]   store_free;
   logic [7:0]   queue_overlap;
   logic [7:0]   queue_line_match;
+  logic [63:0]  queue_byte_match;
+  logic [7:0]   queue_marked;
+  logic [2:0]   store_tail_index;
+  logic [63:0]  forward_data;
   logic [3:0]   miss_match;
   logic [3:0]   miss_open;
   logic         miss_all_busy;
@@ -341,6 +353,16 @@ module fantail_l1d #(
     return index;
   endfunction
 
+  // Written as an OR prefix rather than x & -x, which synthesis builds as a slow ripple of carries.
+  function automatic logic [7:0] first_set(input logic [7:0] bits);
+    logic [7:0] earlier;
+    earlier[0] = 1'b0;
+    for (int position = 1; position < 8; position++) begin
+      earlier[position] = earlier[position - 1] | bits[position - 1];
+    end
+    return bits & ~earlier;
+  endfunction
+
   // Request buffer
 
   assign accept = lsu_req_valid & ready_q;
@@ -413,7 +435,8 @@ module fantail_l1d #(
   // Wait of a replayed request
   // A request that replays for a queued store, a full queue or an open miss is not dispatched again until one
   // of the entries it waits for has gone. Meanwhile an invalidation may use the slot, which keeps a load
-  // that waits for its miss from holding back the invalidation acknowledge for the whole refill.
+  // that waits for its miss from holding back the invalidation acknowledge for the whole refill. A covered
+  // load replays only for a tag write and goes again at once.
   always_ff @(posedge clk) begin
     if (rst) begin
       replay_wait <= 1'b0;
@@ -430,7 +453,7 @@ module fantail_l1d #(
       replay_wait_miss <= '0;
       if (s3_store) begin
         replay_wait_store <= {8{store_full}};
-      end else begin
+      end else if (!s3_covered) begin
         replay_wait_store <= s3_overlap & store_valid;
         if (!s3_hit_any) begin
           replay_wait_miss <= miss_all_busy ? 4'hF : miss_match;
@@ -873,6 +896,34 @@ module fantail_l1d #(
   assign store_overlap = queue_overlap | ({8{s3_store_overlap}} & store_tail);
   assign store_line_match = queue_line_match | ({8{s3_store_line_match}} & store_tail);
 
+  // Youngest store of each byte
+  // The S3 store at the tail is the youngest, then the queue from the tail minus one back to the head. The
+  // entry at the tail itself comes last, because it is valid only in a full queue, where it is the head.
+  assign s3_store_bytes = {8{s3_store_line_match & (s3_addr[5:4] == s2_addr[5:4])}}
+                        & (s2_addr[3] ? s3_be[15:8] : s3_be[7:0]);
+
+  for (genvar byte_index = 0; byte_index < 8; byte_index++) begin : g_forward
+    logic [7:0] entries;
+    logic [7:0] newest_first;
+    logic [7:0] youngest;
+    logic [7:0] queue_select;
+
+    assign entries = queue_byte_match[8 * byte_index +: 8];
+
+    for (genvar position = 0; position < 8; position++) begin : g_position
+      assign newest_first[position] = entries[3'(store_tail_index - 3'(position) - 3'd1)];
+      assign queue_select[position] = youngest[3'(store_tail_index - 3'(position) - 3'd1)];
+    end
+
+    assign youngest = first_set(newest_first);
+    assign s2_forward_select[8 * byte_index +: 8] = s3_store_bytes[byte_index] ? store_tail : queue_select;
+    assign byte_covered[byte_index] = s3_store_bytes[byte_index] | (entries != '0);
+  end
+
+  // Only a load's own lookup can be covered, never a fill answer or an invalidation.
+  assign s2_covered = s2_valid & (s2_kind == KIND_LOAD) & s2_segment_hit & (&byte_covered)
+                    & ((queue_overlap & queue_marked) == '0);
+
   // S3 register
 
   assign s3_load_enable = s2_valid;
@@ -907,6 +958,8 @@ module fantail_l1d #(
     s3_way_valid <= way_valid;
     s3_overlap <= store_overlap;
     s3_line_match <= store_line_match;
+    s3_forward_select <= s2_forward_select;
+    s3_covered <= s2_covered;
   end
 
   // S3 completion
@@ -924,21 +977,34 @@ module fantail_l1d #(
   assign s3_tag_conflict = s3_tag_changed | (tag_write_now & (tag_write_set == s3_addr[12:6]));
 
   // Replay causes
-  assign load_replay = s3_tag_conflict | ((s3_overlap & store_valid) != '0)
-                     | (~s3_hit_any & ((miss_match != '0) | miss_all_busy));
+  // A covered load needs neither the data of the arrays nor a miss entry.
+  assign load_replay = s3_tag_conflict
+                     | (~s3_covered & (((s3_overlap & store_valid) != '0)
+                                       | (~s3_hit_any & ((miss_match != '0) | miss_all_busy))));
   assign store_replay = s3_tag_conflict | store_full;
   assign replay_now = s3_valid & s3_segment_hit & ((s3_load & load_replay) | (s3_store & store_replay));
 
   // Outcomes
   assign access_fault = s3_valid & (s3_load | s3_store) & ~s3_segment_hit;
   assign load_hit_done = s3_valid & s3_load & s3_segment_hit & ~load_replay & s3_hit_any;
-  assign load_allocate = s3_valid & s3_load & s3_segment_hit & ~load_replay & ~s3_hit_any;
+  assign load_forward_done = s3_valid & s3_load & s3_segment_hit & ~load_replay & s3_covered;
+  assign load_allocate = s3_valid & s3_load & s3_segment_hit & ~load_replay & ~s3_hit_any & ~s3_covered;
   assign store_enter = s3_valid & s3_store & s3_segment_hit & ~store_replay;
   assign store_hit_enter = store_enter & s3_hit_any;
   assign invalidate_retry = s3_valid & s3_invalidate & s3_tag_conflict;
   assign invalidate_done = s3_valid & s3_invalidate & ~s3_tag_conflict;
   assign retire = s3_valid & ((s3_load | s3_store) & ~replay_now | s3_segment_op);
 
+  a_forward_load: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+    s3_valid && s3_covered |-> s3_load && s3_segment_hit);
+  a_forward_no_miss: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+    s3_valid && s3_covered |-> !load_allocate);
+
+  for (genvar byte_index = 0; byte_index < 8; byte_index++) begin : g_forward_check
+    a_forward_one_hot: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+      s3_valid && s3_covered |-> $onehot(s3_forward_select[8 * byte_index +: 8]));
+  end
+
   // Merge write of a store hit, in the next array cycle
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -962,16 +1028,19 @@ module fantail_l1d #(
   end
 
   // Response
-  // The data select uses only the registered kind and hit vector, not the replay decision, because the data
-  // of a cycle without a response carries no meaning.
-  assign rsp_valid_next = access_fault | load_hit_done | store_enter | (s3_valid & (s3_segment_op | s3_fill));
+  // The data select uses only the registered kind, hit vector and covered bit, not the replay decision,
+  // because the data of a cycle without a response carries no meaning.
+  assign rsp_valid_next = access_fault | load_hit_done | load_forward_done | store_enter
+                        | (s3_valid & (s3_segment_op | s3_fill));
   assign rsp_fault_next = access_fault ? FAULT_SEG_MISS : ({2{s3_segment_op}} & s3_segment_fault);
 
+  assign load_data = s3_covered ? forward_data : (s3_addr[3] ? way_select[127:64] : way_select[63:0]);
+
   always_comb begin
     if (s3_fill) begin
       rsp_data_next = s3_addr[3] ? s3_wdata[127:64] : s3_wdata[63:0];
-    end else if (s3_load && s3_hit_any) begin
-      rsp_data_next = s3_addr[3] ? way_select[127:64] : way_select[63:0];
+    end else if (s3_load && (s3_hit_any || s3_covered)) begin
+      rsp_data_next = load_data;
     end else begin
       rsp_data_next = '0;
     end
@@ -1089,6 +1158,13 @@ module fantail_l1d #(
     .compare_mask    (s2_load_mask),
     .overlap         (queue_overlap),
     .line_match      (queue_line_match),
+    .byte_match      (queue_byte_match),
+    .marked          (queue_marked),
+    .tail_index      (store_tail_index),
+    .forward_select  (s3_forward_select),
+    .forward_dword   (s3_addr[3]),
+    .forward_data    (forward_data),
+    .inv_accept      (l2_inv_valid & inv_ready_q),
     .miss_close      (miss_close),
     .l2_st_valid     (l2_st_valid),
     .l2_st_addr      (l2_st_addr),
@@ -1168,7 +1244,7 @@ module fantail_l1d #(
       event_parity_error <= 1'b0;
       fault_valid <= 1'b0;
     end else begin
-      event_load <= load_hit_done | (s3_valid & s3_fill);
+      event_load <= load_hit_done | load_forward_done | (s3_valid & s3_fill);
       event_load_miss <= load_allocate;
       event_store <= store_enter;
       event_store_hit <= store_hit_enter;
diff --git a/rtl/l1d_store_queue.sv b/rtl/l1d_store_queue.sv
index 0253d5d..c2dc0a3 100644
--- a/rtl/l1d_store_queue.sv
+++ b/rtl/l1d_store_queue.sv
@@ -1,7 +1,8 @@
 // Store queue: eight entries of chunk address, data and byte mask, drained in order to the L2 with credits.
 // A store enters in S3 at the tail and is sent when it reaches the send pointer, a credit is free and it no
 // longer waits for the refill of an older miss to its line. Credits come back in the order the stores were
-// sent, so each one frees the head entry. Loads in S2 compare their chunk and bytes with every entry.
+// sent, so each one frees the head entry. Loads in S2 compare their chunk and bytes with every entry, and a
+// load that the entries cover takes its bytes from them in S3.
 module l1d_store_queue (
   input  logic         clk,
   input  logic         rst,
@@ -25,6 +26,17 @@ module l1d_store_queue (
   input  logic [15:0]  compare_mask,
   output logic [7:0]   overlap,
   output logic [7:0]   line_match,
+  output logic [63:0]  byte_match,
+  output logic [7:0]   marked,
+  output logic [2:0]   tail_index,
+
+  // forwarding to a load in S3
+  input  logic [63:0]  forward_select,
+  input  logic         forward_dword,
+  output logic [63:0]  forward_data,
+
+  // invalidation taken from the L2
+  input  logic         inv_accept,
 
   // refills closing
   input  logic [3:0]   miss_close,
@@ -42,7 +54,11 @@ module l1d_store_queue (
   logic [15:0]  entry_mask [8];
   logic [7:0]   entry_sent;
   logic [7:0]   entry_wait;
+  logic [7:0]   entry_marked;
   logic [1:0]   entry_wait_miss [8];
+  logic [63:0]  entry_dword [8];
+  logic [7:0]   chunk_match;
+  logic [15:0]  load_bytes [8];
   logic [2:0]   head;
   logic [2:0]   tail;
   logic [2:0]   send;
@@ -57,6 +73,7 @@ module l1d_store_queue (
 
   assign full = count[3];
   assign tail_entry = 8'd1 << tail;
+  assign tail_index = tail;
   assign enter_entry = {8{enter_valid}} & tail_entry;
   assign send_entry = 8'd1 << send;
 
@@ -99,20 +116,26 @@ module l1d_store_queue (
     assign entry_data[entry] = data;
     assign entry_mask[entry] = mask;
     assign entry_wait_miss[entry] = wait_miss;
+    assign entry_dword[entry] = forward_dword ? data[127:64] : data[63:0];
   end
 
   // Entry state
+  // An invalidation marks every entry already written to the L2, whatever its line, and the mark stops the
+  // entry from forwarding. The L2 may have performed such a write before the write of another agent that
+  // caused the invalidation, and a load accepted after the acknowledge must see that later write.
   always_ff @(posedge clk) begin
     if (rst) begin
       entry_valid <= '0;
       entry_sent <= '0;
       entry_wait <= '0;
+      entry_marked <= '0;
     end else begin
       for (int entry = 0; entry < 8; entry++) begin
         if (enter_entry[entry]) begin
           entry_valid[entry] <= 1'b1;
           entry_sent[entry] <= 1'b0;
           entry_wait[entry] <= enter_wait;
+          entry_marked[entry] <= 1'b0;
         end else begin
           if (free[entry]) begin
             entry_valid[entry] <= 1'b0;
@@ -123,6 +146,10 @@ module l1d_store_queue (
           if (miss_close[entry_wait_miss[entry]]) begin
             entry_wait[entry] <= 1'b0;
           end
+          if (inv_accept && entry_valid[entry]
+              && (entry_sent[entry] || (send_now && send_entry[entry]))) begin
+            entry_marked[entry] <= 1'b1;
+          end
         end
       end
     end
@@ -154,16 +181,37 @@ module l1d_store_queue (
   end
 
   // Compare with S2
+  // Bit 8 * i + entry of byte_match is set when the entry enables byte i of the load's doubleword.
   always_comb begin
     for (int entry = 0; entry < 8; entry++) begin
       line_match[entry] = entry_valid[entry] & (entry_addr[entry][69:2] == compare_addr[69:2]);
-      overlap[entry] = line_match[entry] & (entry_addr[entry][1:0] == compare_addr[1:0])
-                     & ((entry_mask[entry] & compare_mask) != '0);
+      chunk_match[entry] = line_match[entry] & (entry_addr[entry][1:0] == compare_addr[1:0]);
+      overlap[entry] = chunk_match[entry] & ((entry_mask[entry] & compare_mask) != '0);
+      load_bytes[entry] = {16{chunk_match[entry]}} & entry_mask[entry] & compare_mask;
+      for (int byte_index = 0; byte_index < 8; byte_index++) begin
+        byte_match[8 * byte_index + entry] = load_bytes[entry][byte_index] | load_bytes[entry][8 + byte_index];
+      end
+    end
+  end
+
+  assign marked = entry_marked;
+
+  // Forwarded doubleword
+  // The select was registered in S2. The only entry written since is the tail, which held no valid store then.
+  always_comb begin
+    forward_data = '0;
+    for (int entry = 0; entry < 8; entry++) begin
+      for (int byte_index = 0; byte_index < 8; byte_index++) begin
+        forward_data[8 * byte_index +: 8] = forward_data[8 * byte_index +: 8]
+          | ({8{forward_select[8 * byte_index + entry]}} & entry_dword[entry][8 * byte_index +: 8]);
+      end
     end
   end
 
   a_credit_sent: assert property (@(posedge clk) disable iff (rst !== 1'b0)
     credit_return |-> entry_valid[head] & entry_sent[head]);
+  a_enter_free: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+    enter_valid |-> !entry_valid[tail]);
 
   // L2 store port
   always_ff @(posedge clk) begin
