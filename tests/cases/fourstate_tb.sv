`timescale 1ns/1ps
// Four-state bench: no control output may be unknown once reset has acted
module fourstate_tb;

  localparam real CLK_PERIOD = 1.25;
  localparam real MNT_PERIOD = 10.0;
  localparam int SEG_ENTRIES = 32;
  localparam int TIMEOUT_CYCLES = 3000;
  localparam int MAX_MESSAGES = 20;

  // Reset has acted at the fourth edge after the pin asserts: two synchronizer stages, the edge that
  // applies the reset, and one more for an output register fed from reset state.
  localparam int RESET_ACTED_EDGES = 4;

  // Clocks
  logic clk = 1'b0;
  logic clk_mnt = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #0.37;
    forever #(MNT_PERIOD / 2) clk_mnt = ~clk_mnt;
  end

  // Block ports
  logic          rst_n = 1'b0;
  logic          rst_mnt_n = 1'b0;
  logic          scan_en = 1'b0;
  logic [7:0]    scan_in = '0;
  logic [7:0]    scan_out;
  logic          lsu_req_valid = 1'b0;
  logic          lsu_req_ready;
  logic [1:0]    lsu_req_op = '0;
  logic [3:0]    lsu_req_id = '0;
  logic [63:0]   lsu_req_addr = '0;
  logic [127:0]  lsu_req_wdata = '0;
  logic [15:0]   lsu_req_be = '0;
  logic          lsu_rsp_valid;
  logic [3:0]    lsu_rsp_id;
  logic [63:0]   lsu_rsp_data;
  logic [1:0]    lsu_rsp_fault;
  logic          l2_miss_valid;
  logic          l2_miss_ready = 1'b1;
  logic [1:0]    l2_miss_id;
  logic [67:0]   l2_miss_addr;
  logic          l2_fill_valid = 1'b0;
  logic [1:0]    l2_fill_id = '0;
  logic [127:0]  l2_fill_data = '0;
  logic          l2_st_valid;
  logic [69:0]   l2_st_addr;
  logic [127:0]  l2_st_data;
  logic [15:0]   l2_st_be;
  logic          l2_st_credit = 1'b0;
  logic          l2_inv_valid = 1'b0;
  logic          l2_inv_ready;
  logic [67:0]   l2_inv_addr = '0;
  logic          l2_inv_ack;
  logic          mnt_req = 1'b0;
  logic          mnt_we = 1'b0;
  logic [7:0]    mnt_addr = '0;
  logic [31:0]   mnt_wdata = '0;
  logic          mnt_ack;
  logic [31:0]   mnt_rdata;

  fantail_l1d #(.SEG_ENTRIES(SEG_ENTRIES)) dut (.*);

  // Error count
  int errors = 0;

  task automatic report(string message);
    errors++;
    $error("%0.3f ns: %s", $realtime, message);
    if (errors >= MAX_MESSAGES) begin
      $display("FOURSTATE FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endtask

  // Unknown checks
  logic core_checked = 1'b0;
  logic mnt_checked = 1'b0;

  always @(negedge clk) begin
    if (core_checked) begin
      if ($isunknown(lsu_req_ready)) report("lsu_req_ready is unknown");
      if ($isunknown(lsu_rsp_valid)) report("lsu_rsp_valid is unknown");
      if ($isunknown(l2_miss_valid)) report("l2_miss_valid is unknown");
      if ($isunknown(l2_st_valid)) report("l2_st_valid is unknown");
      if ($isunknown(l2_inv_ready)) report("l2_inv_ready is unknown");
      if ($isunknown(l2_inv_ack)) report("l2_inv_ack is unknown");
      if (lsu_rsp_valid === 1'b1 && $isunknown({lsu_rsp_id, lsu_rsp_fault, lsu_rsp_data})) begin
        report("response with unknown ID, fault or data");
      end
      if (l2_miss_valid === 1'b1 && $isunknown({l2_miss_id, l2_miss_addr})) begin
        report("miss request with unknown ID or address");
      end
      if (l2_st_valid === 1'b1 && $isunknown({l2_st_addr, l2_st_data, l2_st_be})) begin
        report("store with unknown address, data or byte mask");
      end
    end
  end

  always @(negedge clk_mnt) begin
    if (mnt_checked && $isunknown(mnt_ack)) report("mnt_ack is unknown");
  end

  // Addresses
  logic [45:0] gsid_of_segment [logic [35:0]];

  function automatic logic [69:0] chunk_gva(logic [63:0] ea);
    logic [73:0] gva;
    gva = {gsid_of_segment[ea[63:28]], ea[27:0]};
    return gva[73:4];
  endfunction

  function automatic logic [127:0] initial_chunk(logic [69:0] chunk);
    return {chunk[63:0] ^ 64'h5A5A_0F0F_C3C3_9696, chunk[63:0]};
  endfunction

  function automatic logic [127:0] merge(logic [127:0] old_data, logic [127:0] new_data, logic [15:0] be);
    logic [127:0] result;
    result = old_data;
    for (int byte_index = 0; byte_index < 16; byte_index++) begin
      if (be[byte_index]) result[8 * byte_index +: 8] = new_data[8 * byte_index +: 8];
    end
    return result;
  endfunction

  // L2 slice
  // The L2 memory takes stores as the L2 performs them. The program view takes them in issue order and
  // gives the value that a later load must return.
  logic [127:0] l2_memory [logic [69:0]];
  logic [127:0] program_view [logic [69:0]];

  function automatic logic [127:0] l2_chunk(logic [69:0] chunk);
    return l2_memory.exists(chunk) ? l2_memory[chunk] : initial_chunk(chunk);
  endfunction

  function automatic logic [127:0] view_chunk(logic [69:0] chunk);
    return program_view.exists(chunk) ? program_view[chunk] : initial_chunk(chunk);
  endfunction

  typedef struct packed {
    logic [1:0]  id;
    logic [67:0] line;
  } miss_t;

  miss_t miss_queue [$];
  int    credit_due [$];
  int    cycle = 0;
  int    misses_sent = 0;
  int    stores_sent = 0;
  int    fills_sent = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (l2_miss_valid === 1'b1 && l2_miss_ready) begin
      miss_queue.push_back('{id: l2_miss_id, line: l2_miss_addr});
      misses_sent++;
    end
    if (l2_st_valid === 1'b1) begin
      l2_memory[l2_st_addr] = merge(l2_chunk(l2_st_addr), l2_st_data, l2_st_be);
      credit_due.push_back(cycle + 6);
      stores_sent++;
    end
  end

  initial begin
    miss_t miss;
    forever begin
      wait (miss_queue.size() > 0);
      miss = miss_queue.pop_front();
      repeat (5) @(negedge clk);
      for (int beat = 0; beat < 4; beat++) begin
        @(negedge clk);
        l2_fill_valid = 1'b1;
        l2_fill_id = miss.id;
        l2_fill_data = l2_chunk({miss.line, 2'(beat)});
      end
      @(negedge clk);
      l2_fill_valid = 1'b0;
      fills_sent++;
    end
  end

  always @(negedge clk) begin
    l2_st_credit = 1'b0;
    if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      l2_st_credit = 1'b1;
    end
  end

  // Responses
  logic        outstanding [16];
  logic [1:0]  expected_fault [16];
  logic [63:0] expected_data [16];
  int          responses = 0;

  initial begin
    foreach (outstanding[id]) outstanding[id] = 1'b0;
  end

  always @(posedge clk) begin
    if (lsu_rsp_valid === 1'b1 && !$isunknown(lsu_rsp_id)) begin
      responses++;
      if (!outstanding[lsu_rsp_id]) begin
        report($sformatf("response to ID %0d, which is not outstanding", lsu_rsp_id));
      end else begin
        if (lsu_rsp_fault !== expected_fault[lsu_rsp_id] || lsu_rsp_data !== expected_data[lsu_rsp_id]) begin
          report($sformatf("ID %0d answered fault %0d data %h, expected fault %0d data %h", lsu_rsp_id,
                           lsu_rsp_fault, lsu_rsp_data, expected_fault[lsu_rsp_id], expected_data[lsu_rsp_id]));
        end
        outstanding[lsu_rsp_id] = 1'b0;
      end
    end
  end

  // LSU requests
  // A request stays on the pins until the edge that accepts it. The next request follows at once, so
  // calls in a row are back to back.
  logic [3:0] next_id = '0;

  task automatic issue(logic [1:0] op, logic [63:0] ea, logic [127:0] wdata, logic [15:0] be,
                       logic [1:0] fault, logic [63:0] data);
    int waited;
    waited = 0;
    while (outstanding[next_id] && waited < TIMEOUT_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= TIMEOUT_CYCLES) report($sformatf("ID %0d never answered", next_id));
    outstanding[next_id] = 1'b1;
    expected_fault[next_id] = fault;
    expected_data[next_id] = data;
    @(negedge clk);
    lsu_req_valid = 1'b1;
    lsu_req_op = op;
    lsu_req_id = next_id;
    lsu_req_addr = ea;
    lsu_req_wdata = wdata;
    lsu_req_be = be;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (lsu_req_ready !== 1'b1 && waited < TIMEOUT_CYCLES);
    if (waited >= TIMEOUT_CYCLES) report("request never accepted");
    next_id++;
  endtask

  task automatic drain();
    int waited;
    @(negedge clk);
    lsu_req_valid = 1'b0;
    waited = 0;
    while ((outstanding.or() != 1'b0 || credit_due.size() > 0) && waited < TIMEOUT_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= TIMEOUT_CYCLES) report("requests or store credits still open after the timeout");
  endtask

  task automatic load(logic [63:0] ea, logic [1:0] fault = 2'd0);
    logic [127:0] chunk_data;
    logic [63:0]  data;
    data = '0;
    if (fault == 2'd0) begin
      chunk_data = view_chunk(chunk_gva(ea));
      data = chunk_data[64 * ea[3] +: 64];
    end
    issue(2'd0, ea, '0, '0, fault, data);
  endtask

  task automatic store(logic [63:0] ea, logic [127:0] wdata, logic [15:0] be);
    logic [69:0] chunk;
    chunk = chunk_gva(ea);
    program_view[chunk] = merge(view_chunk(chunk), wdata, be);
    issue(2'd1, ea, wdata, be, 2'd0, '0);
  endtask

  task automatic insert(logic [35:0] segment, logic [45:0] gsid, logic shared, logic [1:0] fault);
    issue(2'd2, {segment, 28'h0}, {81'b0, shared, gsid}, '0, fault, '0);
    if (fault == 2'd0) gsid_of_segment[segment] = gsid;
  endtask

  task automatic remove(logic [35:0] segment, logic [1:0] fault);
    issue(2'd3, {segment, 28'h0}, '0, '0, fault, '0);
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (lsu_req_ready !== 1'b1 && waited < TIMEOUT_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= TIMEOUT_CYCLES) report("lsu_req_ready never rose after reset");
  endtask

  // Invalidations
  int inv_acks = 0;

  always @(posedge clk) begin
    if (l2_inv_ack === 1'b1) inv_acks++;
  end

  task automatic invalidate(logic [63:0] ea);
    int waited;
    int acks_before;
    logic [69:0] chunk;
    chunk = chunk_gva(ea);
    acks_before = inv_acks;
    @(negedge clk);
    l2_inv_valid = 1'b1;
    l2_inv_addr = chunk[69:2];
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (l2_inv_ready !== 1'b1 && waited < TIMEOUT_CYCLES);
    @(negedge clk);
    l2_inv_valid = 1'b0;
    while (inv_acks == acks_before && waited < TIMEOUT_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= TIMEOUT_CYCLES) report("invalidation not accepted or not acknowledged");
  endtask

  // Maintenance accesses
  task automatic maintenance(logic write, logic [7:0] address, logic [31:0] wdata, output logic [31:0] rdata);
    int waited;
    @(negedge clk_mnt);
    mnt_req = 1'b1;
    mnt_we = write;
    mnt_addr = address;
    mnt_wdata = wdata;
    waited = 0;
    do begin
      @(posedge clk_mnt);
      waited++;
    end while (mnt_ack !== 1'b1 && waited < TIMEOUT_CYCLES);
    rdata = mnt_rdata;
    @(negedge clk_mnt);
    mnt_req = 1'b0;
    do begin
      @(posedge clk_mnt);
      waited++;
    end while (mnt_ack !== 1'b0 && waited < TIMEOUT_CYCLES);
    if (waited >= TIMEOUT_CYCLES) report($sformatf("maintenance access to %h not completed", address));
  endtask

  // Sequence
  localparam logic [35:0] SEGMENT = 36'h9_ABCD_1234;
  localparam logic [35:0] UNMAPPED = 36'h1_0000_0001;
  localparam logic [45:0] GSID = 46'h1234_5678_9AB;
  localparam logic [63:0] LINE_A = {SEGMENT, 28'h000_1040};
  localparam logic [63:0] LINE_B = {SEGMENT, 28'h000_2080};

  initial begin
    logic [31:0] rdata;

    // Both resets from power-up
    fork
      begin
        repeat (RESET_ACTED_EDGES) @(posedge clk);
        core_checked = 1'b1;
        repeat (16) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (RESET_ACTED_EDGES) @(posedge clk_mnt);
        mnt_checked = 1'b1;
        repeat (2) @(posedge clk_mnt);
        @(negedge clk_mnt);
        rst_mnt_n = 1'b1;
      end
    join
    wait_ready();

    // Segments
    load({UNMAPPED, 28'h0}, 2'd1);
    insert(SEGMENT, GSID, 1'b0, 2'd0);
    insert(SEGMENT, GSID + 1, 1'b0, 2'd2);
    drain();

    // Miss, hit, store and load of the stored bytes
    load(LINE_A);
    drain();
    load(LINE_A + 8);
    load(LINE_A + 16);
    store(LINE_A, {64'h0, 64'hDEAD_BEEF_0123_4567}, 16'h00FF);
    load(LINE_A);
    load(LINE_B);
    load(LINE_B + 32);
    drain();

    // Back-to-back burst over both lines
    for (int index = 0; index < 12; index++) begin
      load(((index % 2) ? LINE_B : LINE_A) + 64'(8 * (index % 8)));
    end
    store(LINE_B + 48, {16{8'hA5}}, 16'hF00F);
    load(LINE_B + 48);
    load(LINE_B + 56);
    drain();

    // Invalidation and refill
    invalidate(LINE_A);
    load(LINE_A);
    drain();

    // Maintenance
    maintenance(1'b0, 8'h00, '0, rdata);
    if (rdata[15:0] !== {8'd8, 8'(SEG_ENTRIES)}) report($sformatf("CONFIG reads %h", rdata));
    maintenance(1'b1, 8'h01, 32'h3, rdata);
    maintenance(1'b0, 8'h08, '0, rdata);
    if ($isunknown(rdata)) report("LOADS counter reads unknown");
    maintenance(1'b1, 8'h01, 32'h1, rdata);

    // Core reset alone, then an access as soon as the port is ready
    @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    gsid_of_segment.delete();
    wait_ready();
    load({SEGMENT, 28'h0}, 2'd1);
    insert(SEGMENT, GSID, 1'b0, 2'd0);
    load(LINE_B);
    drain();

    // Maintenance reset alone, then an access in the first cycle after it
    @(negedge clk_mnt);
    rst_mnt_n = 1'b0;
    repeat (5) @(posedge clk_mnt);
    @(negedge clk_mnt);
    rst_mnt_n = 1'b1;
    maintenance(1'b0, 8'h01, '0, rdata);
    if (rdata !== 32'h1) report($sformatf("MODE reads %h after the maintenance reset", rdata));

    // Remove
    remove(SEGMENT, 2'd0);
    remove(SEGMENT, 2'd1);
    load(LINE_A, 2'd1);
    drain();

    $display("responses %0d, misses %0d, fills %0d, stores %0d, invalidations %0d", responses, misses_sent,
             fills_sent, stores_sent, inv_acks);
    if (responses == 0 || misses_sent == 0 || stores_sent == 0) report("the accesses did not reach the L2 port");
    if (errors == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200us;
    $error("watchdog expired");
    $display("FOURSTATE FAIL: watchdog");
    $finish;
  end

endmodule
