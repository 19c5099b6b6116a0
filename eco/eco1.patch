diff --git a/rtl/fantail_l1d.sv b/rtl/fantail_l1d.sv
index 7ac616a..7c242df 100644
--- a/rtl/fantail_l1d.sv
+++ b/rtl/fantail_l1d.sv
@@ -248,6 +248,7 @@ module fantail_l1d #(
   logic [7:0]   s3_line_match;
   logic [63:0]  s3_forward_select;
   logic         s3_covered;
+  logic         s3_forward;
   logic         s3_load;
   logic         s3_store;
   logic         s3_invalidate;
@@ -324,6 +325,7 @@ module fantail_l1d #(
   logic         beat_dword;
   logic [2:0]   plru_victim;
   logic         allocate_disable;
+  logic         forward_disable;
 
   // response and events
   logic         rsp_valid_next;
@@ -453,7 +455,7 @@ module fantail_l1d #(
       replay_wait_miss <= '0;
       if (s3_store) begin
         replay_wait_store <= {8{store_full}};
-      end else if (!s3_covered) begin
+      end else if (!s3_forward) begin
         replay_wait_store <= s3_overlap & store_valid;
         if (!s3_hit_any) begin
           replay_wait_miss <= miss_all_busy ? 4'hF : miss_match;
@@ -976,10 +978,16 @@ module fantail_l1d #(
   assign s3_hit_way = way_index(s3_hit);
   assign s3_tag_conflict = s3_tag_changed | (tag_write_now & (tag_write_set == s3_addr[12:6]));
 
+  // Forward disable
+  // Every S3 reader takes the covered bit through this one gate, so a load acts on one value of MODE bit 2 even
+  // when a write changes it between S2 and S3. The byte select stays ungated, since a replayed load is never
+  // answered. No timing exception may be put on the bit.
+  assign s3_forward = s3_covered & ~forward_disable;
+
   // Replay causes
   // A covered load needs neither the data of the arrays nor a miss entry.
   assign load_replay = s3_tag_conflict
-                     | (~s3_covered & (((s3_overlap & store_valid) != '0)
+                     | (~s3_forward & (((s3_overlap & store_valid) != '0)
                                        | (~s3_hit_any & ((miss_match != '0) | miss_all_busy))));
   assign store_replay = s3_tag_conflict | store_full;
   assign replay_now = s3_valid & s3_segment_hit & ((s3_load & load_replay) | (s3_store & store_replay));
@@ -987,8 +995,8 @@ module fantail_l1d #(
   // Outcomes
   assign access_fault = s3_valid & (s3_load | s3_store) & ~s3_segment_hit;
   assign load_hit_done = s3_valid & s3_load & s3_segment_hit & ~load_replay & s3_hit_any;
-  assign load_forward_done = s3_valid & s3_load & s3_segment_hit & ~load_replay & s3_covered;
-  assign load_allocate = s3_valid & s3_load & s3_segment_hit & ~load_replay & ~s3_hit_any & ~s3_covered;
+  assign load_forward_done = s3_valid & s3_load & s3_segment_hit & ~load_replay & s3_forward;
+  assign load_allocate = s3_valid & s3_load & s3_segment_hit & ~load_replay & ~s3_hit_any & ~s3_forward;
   assign store_enter = s3_valid & s3_store & s3_segment_hit & ~store_replay;
   assign store_hit_enter = store_enter & s3_hit_any;
   assign invalidate_retry = s3_valid & s3_invalidate & s3_tag_conflict;
@@ -998,7 +1006,7 @@ module fantail_l1d #(
   a_forward_load: assert property (@(posedge clk) disable iff (rst !== 1'b0)
     s3_valid && s3_covered |-> s3_load && s3_segment_hit);
   a_forward_no_miss: assert property (@(posedge clk) disable iff (rst !== 1'b0)
-    s3_valid && s3_covered |-> !load_allocate);
+    s3_valid && s3_forward |-> !load_allocate);
 
   for (genvar byte_index = 0; byte_index < 8; byte_index++) begin : g_forward_check
     a_forward_one_hot: assert property (@(posedge clk) disable iff (rst !== 1'b0)
@@ -1034,12 +1042,12 @@ module fantail_l1d #(
                         | (s3_valid & (s3_segment_op | s3_fill));
   assign rsp_fault_next = access_fault ? FAULT_SEG_MISS : ({2{s3_segment_op}} & s3_segment_fault);
 
-  assign load_data = s3_covered ? forward_data : (s3_addr[3] ? way_select[127:64] : way_select[63:0]);
+  assign load_data = s3_forward ? forward_data : (s3_addr[3] ? way_select[127:64] : way_select[63:0]);
 
   always_comb begin
     if (s3_fill) begin
       rsp_data_next = s3_addr[3] ? s3_wdata[127:64] : s3_wdata[63:0];
-    end else if (s3_load && (s3_hit_any || s3_covered)) begin
+    end else if (s3_load && (s3_hit_any || s3_forward)) begin
       rsp_data_next = load_data;
     end else begin
       rsp_data_next = '0;
@@ -1295,7 +1303,8 @@ module fantail_l1d #(
     .fault_store           (fault_store),
     .fault_id              (fault_id),
     .fault_addr            (fault_addr),
-    .mode_allocate_disable (allocate_disable)
+    .mode_allocate_disable (allocate_disable),
+    .mode_forward_disable  (forward_disable)
   );
 
 endmodule
diff --git a/rtl/l1d_maint.sv b/rtl/l1d_maint.sv
index 21f93c6..33aaffc 100644
--- a/rtl/l1d_maint.sv
+++ b/rtl/l1d_maint.sv
@@ -28,7 +28,8 @@ module l1d_maint (
   input  logic        fault_store,
   input  logic [3:0]  fault_id,
   input  logic [63:0] fault_addr,
-  output logic        mode_allocate_disable
+  output logic        mode_allocate_disable,
+  output logic        mode_forward_disable
 );
 
   import l1d_pkg::WAYS;
@@ -172,6 +173,7 @@ module l1d_maint (
   end
 
   // Mode
+  // Forward disable resets to 1, so a reset of the core domain alone never turns forwarding back on.
   logic count_enable;
   logic mode_write;
 
@@ -181,9 +183,11 @@ module l1d_maint (
     if (rst) begin
       count_enable <= 1'b1;
       mode_allocate_disable <= 1'b0;
+      mode_forward_disable <= 1'b1;
     end else if (mode_write) begin
       count_enable <= write_data_held[0];
       mode_allocate_disable <= write_data_held[1];
+      mode_forward_disable <= write_data_held[2];
     end
   end
 
@@ -282,7 +286,7 @@ module l1d_maint (
     read_value = '0;
     case (address_held)
       ADDR_CONFIG: read_value = {8'(MISS_ENTRIES), 8'(STORE_QUEUE_ENTRIES), 8'(WAYS), seg_entries};
-      ADDR_MODE: read_value = {30'b0, mode_allocate_disable, count_enable};
+      ADDR_MODE: read_value = {29'b0, mode_forward_disable, mode_allocate_disable, count_enable};
       ADDR_FAULT_STATUS: read_value = {fault_count, 8'b0, first_id, first_store, first_code, fault_logged};
       ADDR_FAULT_ADDR_LO: read_value = first_addr[31:0];
       ADDR_FAULT_ADDR_HI: read_value = first_addr[63:32];
