--- a/tb/fantail_l1d_tb.sv
+++ b/tb/fantail_l1d_tb.sv
@@ -1386,4 +1386,131 @@
   endtask
 
+  // Maintenance requests abandoned by rst_mnt_n
+
+  localparam int RW_REGISTERS = 9;
+
+  // MODE, FAULT_STATUS and the seven counters
+  function automatic logic [7:0] rw_address(int index);
+    return (index < 2) ? 8'(index + 1) : 8'(index + 6);
+  endfunction
+
+  // rst_mnt_n asserted in the clk_mnt cycle in which mnt_req rises. The pins are driven here, not by the master:
+  // mnt_req rises just after a clk_mnt edge, and just after the next edge it is low and the free fields carry a
+  // write of other_address. With chained set, mnt_req rises in the first clk_mnt cycle after the mnt_ack of a read
+  // has fallen, while the block may still be closing that handshake. Every RW register must then read as before,
+  // except that the register of an abandoned write may hold the master's data instead.
+  task automatic abandon_at_rise(bit chained, bit write, logic [7:0] address, logic [31:0] data,
+                                 logic [7:0] other_address, logic [31:0] other_data);
+    logic [31:0] previous [RW_REGISTERS];
+    logic [31:0] value;
+    string what;
+    what = $sformatf("%s of %h abandoned as mnt_req rose%s", write ? "write" : "read", address,
+                     chained ? " behind the previous handshake" : "");
+    for (int i = 0; i < RW_REGISTERS; i++) mnt_read(rw_address(i), previous[i], 0);
+
+    // mnt_finish returns in the first clk_mnt cycle after mnt_ack fell
+    if (chained) begin
+      mnt_read(REG_CONFIG, value);
+    end else begin
+      repeat (4) @(posedge clk_mnt);
+      @(negedge clk);
+    end
+    mnt_req = 1'b1;
+    mnt_we = write;
+    mnt_addr = address;
+    mnt_wdata = data;
+    rst_mnt_n = 1'b0;
+    @(posedge clk_mnt);
+    @(negedge clk);
+    mnt_req = 1'b0;
+    mnt_we = 1'b1;
+    mnt_addr = other_address;
+    mnt_wdata = other_data;
+    repeat (5) @(posedge clk_mnt);
+    @(negedge clk);
+    rst_mnt_n = 1'b1;
+
+    for (int i = 0; i < RW_REGISTERS; i++) begin
+      bit target;
+      target = write && rw_address(i) == address;
+      mnt_read(rw_address(i), value, 0);
+      if (value !== previous[i] && !(target && value === data))
+        fail($sformatf("register %h reads %h after a %s, expected %h%s", rw_address(i), value, what, previous[i],
+                       target ? $sformatf(" or %h", data) : ""));
+    end
+  endtask
+
+  // A write of STORES that waits for the tag sweep, abandoned by rst_mnt_n close to the end of the sweep. Each pass
+  // moves the release of rst_n by one clk cycle against clk_mnt, and the two leads put the assertion about two and
+  // three clk_mnt periods ahead of the end. The end of the sweep therefore falls on every clk edge from before the
+  // reset acts until after the cleared launch register has crossed, and the held fields must stay as the master
+  // drove them throughout.
+  task automatic abandon_in_sweep();
+    int ratio;
+    int sweep;
+    int lead;
+    logic [31:0] written;
+    logic [31:0] value;
+    ratio = int'(10.0 / clk_period_ns);
+    core_reset(4);
+    wait_out_of_reset();
+    sweep = int'(first_ready_edge - core_release_edge);
+
+    // the master puts a write of MODE on the free pins as it drops mnt_req
+    mnt_drop_payload = 1;
+    mnt_drop_addr = REG_MODE;
+    mnt_drop_wdata = 32'h2;
+    for (int pass = 0; pass < 2 * ratio; pass++) begin
+      lead = (2 + pass / ratio) * ratio + ratio / 2 + 2;
+      written = 32'h5A00_0001 + 32'(pass << 8);
+      @(negedge clk);
+      rst_n = 1'b0;
+      cycles(4);
+      mnt_start(1, REG_STORES, written, 0);
+      repeat (3) @(posedge clk_mnt);
+      cycles(1 + pass % ratio);
+      rst_n = 1'b1;
+      cycles(1);
+      while (cycle < core_release_edge + sweep - lead) @(negedge clk);
+      @(posedge clk_mnt);
+      @(negedge clk);
+      rst_mnt_n = 1'b0;
+      repeat (5) @(posedge clk_mnt);
+      @(negedge clk);
+      rst_mnt_n = 1'b1;
+      wait_out_of_reset();
+      while (mnt_busy) @(negedge clk);
+      mnt_read(REG_MODE, value);
+      mnt_read(REG_STORES, value, 0);
+      if (value !== 32'h0 && value !== written)
+        fail($sformatf("STORES is %h after a write abandoned near the end of the sweep, expected 0 or %h", value,
+                       written));
+    end
+    mnt_drop_payload = 0;
+    mnt_write(REG_STORES, 32'h0);
+  endtask
+
+  // Known values in every RW register and a logged fault before each case, so that a stray write shows. The core
+  // resets of the sweep case put everything back.
+  task automatic known_registers();
+    mnt_write(REG_MODE, 32'h1);
+    for (int address = 8; address <= 14; address++)
+      mnt_write(8'(address), (address == 8) ? 32'h1234 : 32'hC0DE_0000 + 32'(address));
+    load(make_ea(SEG_E, 9, 0));
+    settle();
+  endtask
+
+  task automatic abandoned_requests();
+    for (int chained = 0; chained < 2; chained++) begin
+      known_registers();
+      abandon_at_rise(chained, 0, REG_CONFIG, 32'h0, REG_LOADS, 32'hDEAD_0002);
+      known_registers();
+      abandon_at_rise(chained, 1, REG_MODE, 32'h3, REG_MODE, 32'h2);
+      known_registers();
+      abandon_at_rise(chained, 1, REG_STORES, 32'h5A5A_0001, REG_FAULT_STATUS, 32'h1);
+    end
+    abandon_in_sweep();
+  endtask
+
   // Start-up: sizes from CONFIG and the segments most tests use
   task automatic read_config();
@@ -2771,4 +2898,5 @@
     end
     mnt_drop_payload = 0;
+    abandoned_requests();
     mnt_write(REG_LOADS, 32'h0);
     check_all_registers();
