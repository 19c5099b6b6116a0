`timescale 1ns/1ps

// Top-level testbench of the L1 data cache, checked against the reference model
module fantail_l1d_tb;
  import l1d_ref_pkg::*;

  // Pins

  logic clk;
  logic rst_n;
  logic clk_mnt;
  logic rst_mnt_n;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  logic lsu_req_valid;
  logic lsu_req_ready;
  logic [1:0] lsu_req_op;
  logic [3:0] lsu_req_id;
  logic [63:0] lsu_req_addr;
  logic [127:0] lsu_req_wdata;
  logic [15:0] lsu_req_be;
  logic lsu_rsp_valid;
  logic [3:0] lsu_rsp_id;
  logic [63:0] lsu_rsp_data;
  logic [1:0] lsu_rsp_fault;

  logic l2_miss_valid;
  logic l2_miss_ready;
  logic [1:0] l2_miss_id;
  logic [67:0] l2_miss_addr;
  logic l2_fill_valid;
  logic [1:0] l2_fill_id;
  logic [127:0] l2_fill_data;
  logic l2_st_valid;
  logic [69:0] l2_st_addr;
  logic [127:0] l2_st_data;
  logic [15:0] l2_st_be;
  logic l2_st_credit;
  logic l2_inv_valid;
  logic l2_inv_ready;
  logic [67:0] l2_inv_addr;
  logic l2_inv_ack;

  logic mnt_req;
  logic mnt_we;
  logic [7:0] mnt_addr;
  logic [31:0] mnt_wdata;
  logic mnt_ack;
  logic [31:0] mnt_rdata;

  fantail_l1d dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .clk_mnt       (clk_mnt),
    .rst_mnt_n     (rst_mnt_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .lsu_req_valid (lsu_req_valid),
    .lsu_req_ready (lsu_req_ready),
    .lsu_req_op    (lsu_req_op),
    .lsu_req_id    (lsu_req_id),
    .lsu_req_addr  (lsu_req_addr),
    .lsu_req_wdata (lsu_req_wdata),
    .lsu_req_be    (lsu_req_be),
    .lsu_rsp_valid (lsu_rsp_valid),
    .lsu_rsp_id    (lsu_rsp_id),
    .lsu_rsp_data  (lsu_rsp_data),
    .lsu_rsp_fault (lsu_rsp_fault),
    .l2_miss_valid (l2_miss_valid),
    .l2_miss_ready (l2_miss_ready),
    .l2_miss_id    (l2_miss_id),
    .l2_miss_addr  (l2_miss_addr),
    .l2_fill_valid (l2_fill_valid),
    .l2_fill_id    (l2_fill_id),
    .l2_fill_data  (l2_fill_data),
    .l2_st_valid   (l2_st_valid),
    .l2_st_addr    (l2_st_addr),
    .l2_st_data    (l2_st_data),
    .l2_st_be      (l2_st_be),
    .l2_st_credit  (l2_st_credit),
    .l2_inv_valid  (l2_inv_valid),
    .l2_inv_ready  (l2_inv_ready),
    .l2_inv_addr   (l2_inv_addr),
    .l2_inv_ack    (l2_inv_ack),
    .mnt_req       (mnt_req),
    .mnt_we        (mnt_we),
    .mnt_addr      (mnt_addr),
    .mnt_wdata     (mnt_wdata),
    .mnt_ack       (mnt_ack),
    .mnt_rdata     (mnt_rdata)
  );

  // Clocks

  real clk_period_ns;

  initial begin
    clk_period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk = 1'b0;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // The maintenance clock starts off the core clock's grid, so the two never share an edge
  initial begin
    clk_mnt = 1'b0;
    #3.7;
    forever #5.0 clk_mnt = ~clk_mnt;
  end

  // Registers and counters the bench keeps

  localparam logic [7:0] REG_CONFIG = 8'h00;
  localparam logic [7:0] REG_MODE = 8'h01;
  localparam logic [7:0] REG_FAULT_STATUS = 8'h02;
  localparam logic [7:0] REG_FAULT_ADDR_LO = 8'h03;
  localparam logic [7:0] REG_FAULT_ADDR_HI = 8'h04;
  localparam logic [7:0] REG_LOADS = 8'h08;
  localparam logic [7:0] REG_LOAD_MISSES = 8'h09;
  localparam logic [7:0] REG_STORES = 8'h0A;
  localparam logic [7:0] REG_STORE_HITS = 8'h0B;
  localparam logic [7:0] REG_REPLAYS = 8'h0C;
  localparam logic [7:0] REG_INVALIDATIONS = 8'h0D;
  localparam logic [7:0] REG_PARITY_ERRORS = 8'h0E;

  localparam int COUNTERS = 7;
  localparam int CNT_LOADS = 0;
  localparam int CNT_LOAD_MISSES = 1;
  localparam int CNT_STORES = 2;
  localparam int CNT_STORE_HITS = 3;
  localparam int CNT_REPLAYS = 4;
  localparam int CNT_INVALIDATIONS = 5;
  localparam int CNT_PARITY = 6;

  // Segments and GSIDs used by the tests
  localparam logic [35:0] SEG_A = 36'h0_0000_0001;
  localparam logic [35:0] SEG_B = 36'h0_0000_0002;
  localparam logic [35:0] SEG_C = 36'h0_0000_0A5A;
  localparam logic [35:0] SEG_D = 36'h8_1234_5678;
  localparam logic [35:0] SEG_E = 36'hF_FFFF_FFFF;
  localparam logic [35:0] SEG_F = 36'h7_0000_0003;
  localparam logic [45:0] GSID_A = 46'h0000_0000_002A;
  localparam logic [45:0] GSID_B = 46'h2AAA_AAAA_AAAA;
  localparam logic [45:0] GSID_S = 46'h1555_0000_5555;
  localparam logic [45:0] GSID_E = 46'h3FFF_FFFF_FFFF;

  typedef struct {
    logic [1:0] op;
    logic [63:0] addr;
    logic [127:0] wdata;
    logic [15:0] be;
    bit prompt;
    bit after_wait;
  } command_t;

  typedef struct {
    line_addr_t line;
    longint floor;
  } invalidation_t;

  typedef struct {
    longint due;
    longint order;
  } credit_t;

  typedef struct {
    longint lo [COUNTERS];
    longint hi [COUNTERS];
    longint fault_events;
    longint loads_waiting;
    longint invalidations_waiting;
  } register_view_t;

  l1d_model model;

  string test_name;
  int seed;
  bit alloc_off_run;
  longint cycle;
  longint cycle_limit;
  int error_count;
  bit run_over;

  // Core reset as the bench sees it
  bit core_reset_seen;
  longint core_reset_edge;
  longint core_release_edge;
  bit core_in_reset;
  bit core_quiet;
  bit outputs_judged;
  bit waiting_ready;
  bit waiting_inv_ready;
  longint first_ready_edge;
  bit reset_noise;
  bit noise_active;

  // L2 slice settings
  int miss_ready_pct;
  int refill_delay_min;
  int refill_delay_max;
  int beat_gap_pct;
  int beat_gap_max;
  int fixed_gap;
  bit refill_hold;
  int hold_before_beat;
  int credit_delay_min;
  int credit_delay_max;
  bit credit_hold;
  int external_write_permille;
  int invalidate_only_permille;
  int inv_offer_pct;
  int late_read_pct;

  // L2 slice state
  bit miss_open [4];
  bit miss_served [4];
  line_addr_t miss_line [4];
  logic [127:0] miss_data [4][4];
  longint miss_due [4];
  bit refill_active;
  int refill_id;
  int refill_next_beat;
  int refill_gap;
  int driven_beat;
  credit_t credit_due [$];
  longint credit_order;
  invalidation_t inv_waiting [$];
  invalidation_t inv_unacked [$];
  bit inv_offered;
  line_addr_t miss_log [$];
  line_addr_t refill_log [$];
  bit miss_hold_seen;
  logic [1:0] miss_hold_id;
  logic [67:0] miss_hold_addr;
  line_addr_t random_lines [$];

  // LSU driver state
  command_t command_queue [$];
  command_t presented;
  bit presenting_noise;
  bit noise_driven;
  bit waiting_first_accept;
  longint first_accept_edge;
  request_record outstanding [16];
  int generator;
  int random_mix;

  // Register view
  longint count_lo [COUNTERS];
  longint count_hi [COUNTERS];
  bit count_unbounded [COUNTERS];
  bit count_unknown [COUNTERS];
  bit count_enable_lo;
  bit count_enable_hi;
  logic [1:0] mode_value;
  bit fault_valid;
  logic [1:0] fault_code;
  bit fault_store;
  logic [3:0] fault_id;
  logic [63:0] fault_ea;
  longint fault_count;
  bit fault_fields_defined;
  bit fault_exact;
  longint fault_events;
  logic [31:0] config_value;
  bit config_known;

  // Statistics
  longint accepted_total;
  longint responses_total;
  longint loads_answered;
  longint stores_answered;
  longint faults_answered;
  longint misses_total;
  longint beats_total;
  longint writes_total;
  longint invalidations_total;
  longint acks_total;
  longint max_prompt_latency;
  longint prompt_checked;
  longint waits_checked;

  // Workload window
  bit window_active;
  longint window_cycles;
  longint window_accepted;
  longint window_beats;
  longint window_store_hits;
  longint window_loads;
  longint workload_miss_tag;
  int workload_sets;
  int workload_tags;
  bit workload_watch;

  // Maintenance master
  typedef enum int {M_IDLE, M_REQ, M_DROP, M_HELD} mnt_state_t;
  mnt_state_t mnt_state;
  longint mcycle;
  bit mnt_reset_seen;
  longint mnt_reset_edge;
  longint mnt_release_edge;
  bit mnt_judged;
  bit mnt_quiet;
  logic mnt_ack_prev;
  bit mnt_cmd_valid;
  bit mnt_cmd_write;
  logic [7:0] mnt_cmd_addr;
  logic [31:0] mnt_cmd_wdata;
  bit mnt_cmd_check;
  bit mnt_cmd_hold;
  int mnt_hold_after;
  bit mnt_drop_payload;
  logic [7:0] mnt_drop_addr;
  logic [31:0] mnt_drop_wdata;
  bit mnt_busy;
  bit mnt_done;
  bit mnt_abandoned;
  bit mnt_overlap;
  bit mnt_acked;
  logic [31:0] mnt_result;
  longint mnt_deadline;
  logic [31:0] mnt_rdata_seen;
  logic [31:0] rdata_kept;
  bit rdata_kept_valid;
  register_view_t mnt_snap0;
  register_view_t mnt_snap1;
  register_view_t mnt_snap_taken;
  realtime ack_rise_time;

  // Register view at each of the last clk edges of a request
  localparam int VIEW_HISTORY = 64;
  register_view_t view_history [VIEW_HISTORY];
  realtime view_time [VIEW_HISTORY];

  // Reporting

  function automatic void finish_run();
    if (run_over) return;
    run_over = 1;
    $display("summary: %0d accepted, %0d answered (%0d loads, %0d stores, %0d faults), %0d misses, %0d beats, %0d writes, %0d invalidations, %0d acknowledges",
             accepted_total, responses_total, loads_answered, stores_answered, faults_answered, misses_total,
             beats_total, writes_total, invalidations_total, acks_total);
    if (prompt_checked > 0)
      $display("prompt responses checked: %0d, longest %0d cycles", prompt_checked, max_prompt_latency);
    if (waits_checked > 0) $display("answers after a wait checked: %0d", waits_checked);
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 25) $display("%0t cycle %0d ERROR %s", $time, cycle, message);
    if (error_count == 25) begin
      $display("too many errors, stopping");
      finish_run();
    end
  endfunction

  // Small functions

  function automatic logic [63:0] make_ea(logic [35:0] segment, int set, int tag, int chunk = 0, int dw = 0);
    return {segment, 15'(tag), 7'(set), 2'(chunk), 1'(dw), 3'd0};
  endfunction

  function automatic line_addr_t make_line(logic [45:0] gsid, int set, int tag);
    return {gsid, 15'(tag), 7'(set)};
  endfunction

  function automatic logic [127:0] random_data();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  function automatic logic [15:0] random_be();
    case ($urandom_range(9))
      0, 1, 2: return 16'hFFFF;
      3: return 16'h00FF;
      4: return 16'hFF00;
      5: return 16'h1 << $urandom_range(15);
      default: return 16'($urandom());
    endcase
  endfunction

  function automatic int pick(int low, int high);
    if (high <= low) return low;
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic int loads_outstanding();
    int count;
    count = 0;
    foreach (outstanding[i])
      if (outstanding[i] != null && outstanding[i].op == OP_LOAD && outstanding[i].mapped) count++;
    return count;
  endfunction

  function automatic int requests_outstanding();
    int count;
    count = 0;
    foreach (outstanding[i]) if (outstanding[i] != null) count++;
    return count;
  endfunction

  function automatic int misses_on_line(line_addr_t line, int from);
    int count;
    count = 0;
    for (int i = from; i < miss_log.size(); i++) if (miss_log[i] == line) count++;
    return count;
  endfunction

  function automatic bit open_miss_on(line_addr_t line);
    for (int i = 0; i < 4; i++) if (miss_open[i] && miss_line[i] == line) return 1;
    return 0;
  endfunction

  // Register view updates

  function automatic void count_event(int counter, bit certain);
    if (count_enable_lo && certain) count_lo[counter]++;
    if (count_enable_hi) count_hi[counter]++;
  endfunction

  function automatic void reset_register_view();
    for (int i = 0; i < COUNTERS; i++) begin
      count_lo[i] = 0;
      count_hi[i] = 0;
      count_unbounded[i] = (i == CNT_REPLAYS);
      count_unknown[i] = 0;
    end
    count_enable_lo = 1;
    count_enable_hi = 1;
    mode_value = 2'b01;
    fault_valid = 0;
    fault_code = '0;
    fault_store = 0;
    fault_id = '0;
    fault_ea = '0;
    fault_count = 0;
    fault_fields_defined = 1;
    fault_exact = 1;
  endfunction

  function automatic void log_fault(request_record r);
    fault_events++;
    if (!fault_valid) begin
      fault_valid = 1;
      fault_code = r.fault;
      fault_store = (r.op == OP_STORE);
      fault_id = r.id;
      fault_ea = r.ea;
      fault_fields_defined = 1;
    end
    if (fault_count < 65535) fault_count++;
  endfunction

  function automatic register_view_t take_view();
    register_view_t view;
    for (int i = 0; i < COUNTERS; i++) begin
      view.lo[i] = count_lo[i];
      view.hi[i] = count_hi[i];
    end
    view.fault_events = fault_events;
    view.loads_waiting = loads_outstanding();
    view.invalidations_waiting = inv_unacked.size();
    return view;
  endfunction

  // The view at the last clk edge before a moment, or the present one where the history does not reach back
  function automatic register_view_t view_before(realtime moment);
    register_view_t view;
    realtime latest;
    view = take_view();
    latest = 0.0;
    for (int i = 0; i < VIEW_HISTORY; i++)
      if (view_time[i] < moment && view_time[i] > latest) begin
        latest = view_time[i];
        view = view_history[i];
      end
    return view;
  endfunction

  // Check a read against what the bench knows of the register
  function automatic void check_register_read(logic [7:0] addr, logic [31:0] value, register_view_t start_view,
                                              register_view_t end_view, register_view_t taken_view);
    logic [31:0] expected;
    case (addr)
      REG_CONFIG: begin
        if (!config_known) begin
          if (value[31:8] !== 24'h04_08_08 || value[7:0] < 24 || value[7:0] > 40)
            fail($sformatf("CONFIG reads %h, expected 0x040808 over SEG_ENTRIES of 24 to 40", value));
          config_value = value;
          config_known = 1;
        end else if (value !== config_value) begin
          fail($sformatf("CONFIG reads %h, first read %h", value, config_value));
        end
      end
      REG_MODE: begin
        if (value !== {30'd0, mode_value}) fail($sformatf("MODE reads %h, expected %h", value, {30'd0, mode_value}));
      end
      REG_FAULT_STATUS, REG_FAULT_ADDR_LO, REG_FAULT_ADDR_HI: begin
        if (fault_exact && start_view.fault_events == end_view.fault_events) begin
          if (addr == REG_FAULT_STATUS) begin
            expected = {16'(fault_count), 8'd0, fault_id, fault_store, fault_code, fault_valid};
            if (value[15:8] !== 8'd0 || value[0] !== fault_valid || value[31:16] !== 16'(fault_count))
              fail($sformatf("FAULT_STATUS reads %h, expected %h", value, expected));
            else if ((fault_valid || fault_fields_defined) && value[7:1] !== expected[7:1])
              fail($sformatf("FAULT_STATUS reads %h, expected %h", value, expected));
          end else if (fault_valid || fault_fields_defined) begin
            expected = (addr == REG_FAULT_ADDR_LO) ? fault_ea[31:0] : fault_ea[63:32];
            if (value !== expected)
              fail($sformatf("FAULT_ADDR register %h reads %h, expected %h", addr, value, expected));
          end
        end
      end
      REG_LOADS, REG_LOAD_MISSES, REG_STORES, REG_STORE_HITS, REG_REPLAYS, REG_INVALIDATIONS, REG_PARITY_ERRORS: begin
        int counter;
        longint span;
        longint taken_span;
        logic [31:0] offset;
        counter = int'(addr) - 8;
        if (!count_unknown[counter] && !count_unbounded[counter]) begin
          span = end_view.hi[counter] - start_view.lo[counter];
          if (counter == CNT_LOAD_MISSES) span += (end_view.loads_waiting > 4) ? 4 : end_view.loads_waiting;

          // The read is taken more than 20 ns before mnt_ack rises. A miss or an invalidation may be counted
          // before the bench sees its miss request or acknowledge.
          taken_span = taken_view.hi[counter] - start_view.lo[counter];
          if (counter == CNT_LOAD_MISSES) taken_span += (taken_view.loads_waiting > 4) ? 4 : taken_view.loads_waiting;
          if (counter == CNT_INVALIDATIONS) taken_span += taken_view.invalidations_waiting;
          if (taken_span < span) span = taken_span;
          offset = value - 32'(start_view.lo[counter]);
          if (longint'(offset) > span)
            fail($sformatf("counter %h reads %0d, expected %0d to %0d", addr, value, 32'(start_view.lo[counter]),
                           32'(start_view.lo[counter] + span)));
        end
      end
      default: begin
        if (value !== 32'd0) fail($sformatf("unlisted register %h reads %h, expected 0", addr, value));
      end
    endcase
  endfunction

  // Bookkeeping of a completed write
  function automatic void apply_register_write(logic [7:0] addr, logic [31:0] value, register_view_t start_view);
    if (addr == REG_MODE) begin
      mode_value = value[1:0];
      count_enable_lo = value[0];
      count_enable_hi = value[0];
    end else if (addr == REG_FAULT_STATUS && value[0]) begin
      if (start_view.fault_events != fault_events) begin
        fault_exact = 0;
      end else begin
        fault_valid = 0;
        fault_count = 0;
        fault_fields_defined = 0;
        fault_exact = 1;
      end
    end else if (addr >= REG_LOADS && addr <= REG_PARITY_ERRORS) begin
      int counter;
      counter = int'(addr) - 8;
      count_hi[counter] = value + (count_hi[counter] - start_view.hi[counter]);
      count_lo[counter] = value;
      count_unknown[counter] = 0;
    end
  endfunction

  // L2 slice

  function automatic void external_write(line_addr_t line, bit whole_line);
    longint floor;
    int first;
    int last;
    first = whole_line ? 0 : pick(0, 3);
    last = whole_line ? 3 : first;
    for (int chunk = first; chunk <= last; chunk++)
      floor = model.external_write({line, 2'(chunk)}, random_data(), whole_line ? 16'hFFFF : random_be());
    inv_waiting.push_back('{line: line, floor: floor});
    invalidations_total++;
  endfunction

  function automatic void invalidate_only(line_addr_t line);
    inv_waiting.push_back('{line: line, floor: model.memory.seq});
    invalidations_total++;
  endfunction

  function automatic void reset_l2_slice();
    for (int i = 0; i < 4; i++) begin
      miss_open[i] = 0;
      miss_served[i] = 0;
    end
    refill_active = 0;
    credit_due.delete();
    inv_waiting.delete();
    inv_unacked.delete();
    miss_hold_seen = 0;
  endfunction

  // Everything that happens at a rising edge of clk, in a fixed order

  always @(posedge clk) begin
    bit accepted_now;
    bit l2_reset;
    cycle++;
    noise_driven = noise_active;

    // reset tracking
    if (!rst_n) begin
      if (!core_reset_seen) begin
        core_reset_seen = 1;
        core_reset_edge = cycle;
        core_in_reset = 1;
        model.reset_core();
        reset_l2_slice();
        reset_register_view();
        if (mnt_state != M_IDLE) mnt_overlap = 1;
      end
      if (cycle == core_reset_edge + 3) begin
        outputs_judged = 1;
        foreach (outstanding[i]) outstanding[i] = null;
      end
    end else if (core_reset_seen) begin
      core_reset_seen = 0;
      core_release_edge = cycle;
      waiting_ready = 1;
      waiting_inv_ready = 1;
      waiting_first_accept = 1;
    end
    core_quiet = outputs_judged && ((!rst_n && cycle >= core_reset_edge + 3) ||
                                    (rst_n && core_in_reset && cycle <= core_release_edge + 128));
    noise_active = reset_noise && core_in_reset && cycle >= core_reset_edge + 3 &&
                   (!rst_n || cycle < core_release_edge + 120);
    l2_reset = !rst_n;
    if (core_in_reset && mnt_state != M_IDLE) mnt_overlap = 1;
    if (core_in_reset) mnt_deadline = mcycle + 11;

    // control outputs
    if (outputs_judged) begin
      if ($isunknown({lsu_req_ready, lsu_rsp_valid, l2_miss_valid, l2_st_valid, l2_inv_ready, l2_inv_ack}))
        fail("a control output is unknown after reset");
      if (core_quiet && (lsu_req_ready || lsu_rsp_valid || l2_miss_valid || l2_st_valid || l2_inv_ready || l2_inv_ack))
        fail($sformatf("control output high in core reset: ready %b rsp %b miss %b st %b inv_ready %b ack %b",
                       lsu_req_ready, lsu_rsp_valid, l2_miss_valid, l2_st_valid, l2_inv_ready, l2_inv_ack));
    end
    if (rst_n && waiting_ready) begin
      if (lsu_req_ready === 1'b1) begin
        waiting_ready = 0;
        first_ready_edge = cycle;
      end else if (cycle > core_release_edge + 141) begin
        fail("lsu_req_ready did not rise within 140 cycles of the reset release");
        waiting_ready = 0;
      end
    end
    if (rst_n && waiting_inv_ready) begin
      if (l2_inv_ready === 1'b1) begin
        waiting_inv_ready = 0;
      end else if (cycle > core_release_edge + 141) begin
        fail("l2_inv_ready did not rise within 140 cycles of the reset release");
        waiting_inv_ready = 0;
      end
    end
    if (rst_n && core_in_reset && !waiting_ready && !waiting_inv_ready) core_in_reset = 0;

    // store-through writes
    if (l2_st_valid === 1'b1 && !l2_reset && outputs_judged && !core_quiet) begin
      string problem;
      line_addr_t line;
      line = l2_st_addr[69:2];
      for (int i = 0; i < 4; i++)
        if (miss_open[i] && miss_line[i] == line)
          fail($sformatf("store-through write to line %h between its miss request and the last refill beat", line));
      problem = model.store_sent(l2_st_addr, l2_st_data, l2_st_be, cycle);
      if (problem != "") fail(problem);
      credit_due.push_back('{due: cycle + pick(credit_delay_min, credit_delay_max),
                             order: (model.uncredited.size() > 0) ? model.uncredited[$].order : -1});
      writes_total++;
    end

    // miss requests
    if (l2_miss_valid === 1'b1 && outputs_judged && !core_quiet && !l2_reset) begin
      if (miss_hold_seen && (l2_miss_id !== miss_hold_id || l2_miss_addr !== miss_hold_addr))
        fail($sformatf("miss request changed from %0d/%h to %0d/%h before it was taken", miss_hold_id, miss_hold_addr,
                       l2_miss_id, l2_miss_addr));
      if (l2_miss_ready) begin
        bit needed;
        bit all_wait;
        line_addr_t line;
        line = l2_miss_addr;
        needed = 0;
        all_wait = 1;
        if (miss_open[l2_miss_id]) fail($sformatf("miss request with ID %0d, whose refill has not ended", l2_miss_id));
        for (int i = 0; i < 4; i++)
          if (miss_open[i] && miss_line[i] == line) fail($sformatf("second open miss on line %h", line));
        foreach (outstanding[i]) begin
          request_record r;
          r = outstanding[i];
          if (r != null && r.op == OP_LOAD && r.mapped && r.line() == line) begin
            needed = 1;
            r.saw_miss = 1;
            if (!model.older_store_uncredited(line, r.order)) all_wait = 0;
          end
        end
        if (!needed) fail($sformatf("miss request for line %h, which no outstanding load needs", line));
        else if (all_wait) fail($sformatf("miss request for line %h while an older store to it waits for its credit", line));
        if (model.store_written_on_line(line))
          fail($sformatf("miss request for line %h while a store to it is written and not credited", line));
        miss_open[l2_miss_id] = 1;
        miss_served[l2_miss_id] = 0;
        miss_line[l2_miss_id] = line;
        for (int beat = 0; beat < 4; beat++) miss_data[l2_miss_id][beat] = model.refill_chunk(line, beat);
        miss_due[l2_miss_id] = cycle + pick(refill_delay_min, refill_delay_max);
        miss_log.push_back(line);
        misses_total++;
        count_event(CNT_LOAD_MISSES, 1);
        if (workload_watch && int'(line[6:0]) < workload_sets && line[21:7] < 15'(workload_tags))
          fail($sformatf("workload line %h missed after warm-up", line));
        miss_hold_seen = 0;
      end else begin
        miss_hold_seen = 1;
        miss_hold_id = l2_miss_id;
        miss_hold_addr = l2_miss_addr;
      end
    end else begin
      if (miss_hold_seen && outputs_judged && !core_quiet && !l2_reset)
        fail($sformatf("miss request %0d/%h withdrawn before it was taken", miss_hold_id, miss_hold_addr));
      miss_hold_seen = 0;
    end

    // credits and refill beats sent in the last cycle
    if (l2_st_credit && !l2_reset && !noise_driven) begin
      string problem;
      if (model.uncredited.size() > 0 && model.uncredited[0].order != credit_order)
        fail($sformatf("bench L2: credit for store %0d while store %0d is the oldest written", credit_order,
                       model.uncredited[0].order));
      problem = model.credit_returned(cycle);
      if (problem != "") fail({"bench L2: ", problem});
    end
    if (l2_fill_valid && !l2_reset && !noise_driven) begin
      beats_total++;
      if (window_active) window_beats++;
      foreach (outstanding[i]) begin
        request_record r;
        r = outstanding[i];
        if (r != null && r.after_wait && r.wait_miss == int'(l2_fill_id)) begin
          if (driven_beat == 0 && cycle < r.accept_cycle + 2)
            fail($sformatf("test: the refill that %s waits for began too early", r.describe()));
          if (driven_beat == 3) r.wait_end = cycle;
        end
      end
      if (driven_beat == 3) begin
        miss_open[l2_fill_id] = 0;
        refill_log.push_back(miss_line[l2_fill_id]);
      end
    end

    // responses
    if (lsu_rsp_valid === 1'b1 && outputs_judged && !core_quiet) begin
      request_record r;
      r = outstanding[lsu_rsp_id];
      responses_total++;
      if (r == null) begin
        fail($sformatf("response with ID %0d, which is not outstanding", lsu_rsp_id));
      end else begin
        string problem;
        longint latency;
        problem = model.check_response(r, lsu_rsp_data, lsu_rsp_fault);
        if (problem != "") fail(problem);
        latency = cycle - r.accept_cycle;
        foreach (outstanding[i])
          if (outstanding[i] != null && outstanding[i].op inside {OP_INSERT, OP_REMOVE} && outstanding[i].order < r.order)
            fail($sformatf("%s answered before the older %s", r.describe(), outstanding[i].describe()));
        if (r.after_wait) begin
          waits_checked++;
          if (r.cause_end() == 0)
            fail($sformatf("%s answered in cycle %0d, before the store or miss it waits for has gone", r.describe(),
                           cycle));
          else if (cycle != r.answer_after_wait())
            fail($sformatf("%s answered %0d cycles after its wait ended in cycle %0d (accepted in %0d), expected %0d",
                           r.describe(), cycle - r.cause_end(), r.cause_end(), r.accept_cycle,
                           r.answer_after_wait() - r.cause_end()));
        end
        if (r.expect_hit) begin
          prompt_checked++;
          if (latency > max_prompt_latency) max_prompt_latency = latency;
          if (latency > 4) fail($sformatf("%s answered %0d cycles after acceptance, expected 4", r.describe(), latency));
          if (r.saw_miss) fail($sformatf("%s was expected to hit but sent a miss request", r.describe()));
        end
        // events seen while rst_n is low are wiped by the reset that follows
        if (r.fault != FAULT_NONE) begin
          faults_answered++;
          if (rst_n) log_fault(r);
        end else if (r.op == OP_LOAD) begin
          loads_answered++;
          if (window_active) window_loads++;
          if (rst_n) count_event(CNT_LOADS, 1);
        end else if (r.op == OP_STORE) begin
          stores_answered++;
          if (window_active) window_store_hits++;
          if (rst_n) begin
            count_event(CNT_STORES, 1);
            count_event(CNT_STORE_HITS, 0);
          end
        end
        outstanding[lsu_rsp_id] = null;
      end
    end

    // accepted requests
    accepted_now = 0;
    if (lsu_req_valid && lsu_req_ready === 1'b1 && outputs_judged) begin
      accepted_now = 1;
      if (!rst_n || core_quiet) begin
        // taken while the block is entering reset: it will never answer
      end else if (outstanding[lsu_req_id] != null) begin
        fail($sformatf("bench reused ID %0d", lsu_req_id));
      end else begin
        request_record r;
        r = model.accept(lsu_req_op, lsu_req_id, lsu_req_addr, lsu_req_wdata, lsu_req_be, cycle);
        r.expect_hit = presented.prompt;
        if (presented.after_wait) begin
          r.after_wait = 1;
          if (r.op == OP_LOAD)
            for (int i = 0; i < 4; i++) if (miss_open[i] && miss_line[i] == r.line()) r.wait_miss = i;
          if (r.op == OP_LOAD ? (r.stores_in_way == 1) == (r.wait_miss >= 0) : r.stores_in_way != 8)
            fail($sformatf("test: %s has no single store or miss to wait for (%0d stores ahead)", r.describe(),
                           r.stores_in_way));
        end
        outstanding[lsu_req_id] = r;
        accepted_total++;
        if (waiting_first_accept) begin
          waiting_first_accept = 0;
          first_accept_edge = cycle;
        end
        if (window_active) window_accepted++;
      end
    end

    // invalidation acknowledges, after this edge's loads so that they do not count as later
    if (l2_inv_ack === 1'b1 && rst_n && outputs_judged && !core_quiet) begin
      if (inv_unacked.size() == 0) begin
        fail("l2_inv_ack with no invalidation outstanding");
      end else begin
        invalidation_t inv;
        inv = inv_unacked.pop_front();
        model.invalidation_acknowledged(inv.line, inv.floor);
        acks_total++;
        count_event(CNT_INVALIDATIONS, 0);
      end
    end
    if (inv_offered && l2_inv_valid && l2_inv_ready === 1'b1 && !l2_reset && outputs_judged) begin
      inv_unacked.push_back(inv_waiting.pop_front());
      inv_offered = 0;
    end

    // watchdogs
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: the run passed %0d cycles", cycle_limit));
      finish_run();
    end
    foreach (outstanding[i])
      if (outstanding[i] != null && cycle - outstanding[i].accept_cycle > 6000) begin
        fail($sformatf("watchdog: %s accepted in cycle %0d has no response", outstanding[i].describe(),
                       outstanding[i].accept_cycle));
        outstanding[i] = null;
      end
    if (window_active) window_cycles++;
    if (mnt_state == M_REQ) begin
      view_history[cycle % VIEW_HISTORY] = take_view();
      view_time[cycle % VIEW_HISTORY] = $realtime;
    end

    // random traffic of other agents
    if (!l2_reset && external_write_permille > 0 && random_lines.size() > 0 &&
        int'($urandom_range(999)) < external_write_permille)
      external_write(random_lines[$urandom_range(random_lines.size() - 1)], $urandom_range(1));
    if (!l2_reset && invalidate_only_permille > 0 && random_lines.size() > 0 &&
        int'($urandom_range(999)) < invalidate_only_permille)
      invalidate_only(random_lines[$urandom_range(random_lines.size() - 1)]);

    drive_l2(l2_reset);
    drive_lsu(accepted_now);
  end

  // Next values of the L2 inputs
  task automatic drive_l2(bit l2_reset);
    l2_st_credit <= 1'b0;
    l2_fill_valid <= 1'b0;
    if (l2_reset || noise_active) begin
      l2_miss_ready <= 1'b0;
      l2_inv_valid <= 1'b0;
      inv_offered = 0;
      if (noise_active) begin
        l2_st_credit <= 1'($urandom_range(1));
        l2_fill_valid <= 1'($urandom_range(1));
        l2_fill_id <= 2'($urandom());
        l2_fill_data <= random_data();
        l2_inv_valid <= 1'($urandom_range(1));
        l2_inv_addr <= {$urandom(), $urandom(), $urandom()};
        l2_miss_ready <= 1'($urandom_range(1));
      end
      return;
    end

    l2_miss_ready <= (int'($urandom_range(99)) < miss_ready_pct);

    if (!credit_hold && credit_due.size() > 0 && credit_due[0].due <= cycle) begin
      l2_st_credit <= 1'b1;
      credit_order = credit_due.pop_front().order;
    end

    // refill_hold stops the refill before beat hold_before_beat (0: before it starts)
    if (refill_active) begin
      if (refill_gap > 0) begin
        refill_gap--;
      end else if (!(refill_hold && refill_next_beat == hold_before_beat)) begin
        send_beat();
      end
    end else if (!refill_hold || hold_before_beat > 0) begin
      int candidates [$];
      for (int i = 0; i < 4; i++)
        if (miss_open[i] && !miss_served[i] && miss_due[i] <= cycle) candidates.push_back(i);
      if (candidates.size() > 0) begin
        refill_id = candidates[$urandom_range(candidates.size() - 1)];
        miss_served[refill_id] = 1;
        if (int'($urandom_range(99)) < late_read_pct)
          for (int beat = 0; beat < 4; beat++) miss_data[refill_id][beat] = model.refill_chunk(miss_line[refill_id], beat);
        refill_active = 1;
        refill_next_beat = 0;
        send_beat();
      end
    end

    // an offer stays up until it is taken
    if (!inv_offered) begin
      if (inv_waiting.size() > 0 && int'($urandom_range(99)) < inv_offer_pct) begin
        l2_inv_valid <= 1'b1;
        l2_inv_addr <= inv_waiting[0].line;
        inv_offered = 1;
      end else begin
        l2_inv_valid <= 1'b0;
      end
    end
  endtask

  task automatic send_beat();
    l2_fill_valid <= 1'b1;
    l2_fill_id <= 2'(refill_id);
    l2_fill_data <= miss_data[refill_id][refill_next_beat];
    driven_beat = refill_next_beat;
    refill_next_beat++;
    if (refill_next_beat == 4) begin
      refill_active = 0;
    end else if (fixed_gap >= 0) begin
      refill_gap = fixed_gap;
    end else begin
      refill_gap = (int'($urandom_range(99)) < beat_gap_pct) ? pick(1, beat_gap_max) : 0;
    end
  endtask

  // Next request on the LSU port
  task automatic drive_lsu(bit accepted_now);
    command_t next;
    int free_ids [$];
    if (noise_active) begin
      presenting_noise = 1;
      lsu_req_valid <= 1'($urandom_range(1));
      lsu_req_op <= 2'($urandom());
      lsu_req_id <= 4'($urandom());
      lsu_req_addr <= {$urandom(), $urandom()};
      lsu_req_wdata <= random_data();
      lsu_req_be <= 16'($urandom());
      presented.prompt = 0;
      presented.after_wait = 0;
      return;
    end
    if (lsu_req_valid && !accepted_now && !presenting_noise) return;
    presenting_noise = 0;
    for (int i = 0; i < 16; i++)
      if (outstanding[i] == null && !(accepted_now && lsu_req_id == 4'(i))) free_ids.push_back(i);
    if (free_ids.size() == 0 || !next_command(next)) begin
      lsu_req_valid <= 1'b0;
      return;
    end
    presented = next;
    lsu_req_valid <= 1'b1;
    lsu_req_op <= next.op;
    lsu_req_id <= 4'(free_ids[$urandom_range(free_ids.size() - 1)]);
    lsu_req_addr <= next.addr;
    lsu_req_wdata <= next.wdata;
    lsu_req_be <= next.be;
  endtask

  function automatic bit next_command(output command_t next);
    if (command_queue.size() > 0) begin
      next = command_queue.pop_front();
      return 1;
    end
    case (generator)
      1: return random_command(next);
      2: return workload_command(next);
      default: return 0;
    endcase
  endfunction

  // Random traffic over a few sets, with more lines than ways
  int random_sets [3];

  function automatic bit random_command(output command_t next);
    int roll;
    logic [35:0] segment;
    next.prompt = 0;
    next.after_wait = 0;
    next.wdata = '0;
    next.be = '0;
    if (int'($urandom_range(99)) < 8) return 0;
    roll = $urandom_range(999);
    case ($urandom_range(9))
      0, 1, 2: segment = SEG_A;
      3, 4: segment = SEG_B;
      5, 6: segment = SEG_C;
      7: segment = SEG_D;
      8: segment = SEG_E;
      default: segment = SEG_F;
    endcase
    next.addr = make_ea(segment, random_sets[$urandom_range(2)], pick(0, 9), pick(0, 3), pick(0, 1));
    if (roll < 10 && random_mix > 0) begin
      case ($urandom_range(7))
        0: begin next.op = OP_INSERT; next.addr = {SEG_E, 28'h0}; next.wdata = {81'd0, 1'b0, GSID_E}; end
        1: begin next.op = OP_INSERT; next.addr = {SEG_E, 28'h0}; next.wdata = {81'd0, 1'b1, GSID_S}; end
        2: begin next.op = OP_INSERT; next.addr = {SEG_F, 28'h0}; next.wdata = {81'd0, 1'b1, GSID_S}; end
        3: begin next.op = OP_INSERT; next.addr = {SEG_F, 28'h0}; next.wdata = {81'd0, 1'b0, GSID_A}; end
        4: begin next.op = OP_REMOVE; next.addr = {SEG_E, 28'h0}; end
        5: begin next.op = OP_REMOVE; next.addr = {SEG_F, 28'h0}; end
        6: begin next.op = OP_INSERT; next.addr = {SEG_A, 28'h0}; next.wdata = {81'd0, 1'b0, GSID_B}; end
        default: begin next.op = OP_REMOVE; next.addr = {SEG_B, 28'h0}; end
      endcase
      if (next.op == OP_REMOVE && next.addr[63:28] == SEG_B) command_queue.push_back('{op: OP_INSERT,
          addr: {SEG_B, 28'h0}, wdata: {81'd0, 1'b0, ($urandom_range(1) ? GSID_B : GSID_E)}, be: 16'h0, prompt: 0,
          after_wait: 0});
      return 1;
    end
    if (roll < 560) begin
      next.op = OP_LOAD;
    end else begin
      next.op = OP_STORE;
      next.wdata = random_data();
      next.be = ($urandom_range(49) == 0) ? 16'h0 : random_be();
    end
    return 1;
  endfunction

  // Sustained workload: hits to a resident working set, stores that hit, and a few misses to fresh lines
  function automatic bit workload_command(output command_t next);
    int roll;
    next.prompt = 0;
    next.after_wait = 0;
    next.wdata = '0;
    next.be = '0;
    roll = $urandom_range(999);
    if (roll < 15) begin
      workload_miss_tag++;
      next.op = OP_LOAD;
      next.addr = make_ea(SEG_A, pick(workload_sets, 127), int'(workload_miss_tag % 30000), pick(0, 3), pick(0, 1));
      return 1;
    end
    if (roll < 315) begin
      next.op = OP_STORE;
      next.addr = make_ea(SEG_A, pick(0, workload_sets - 1), pick(0, workload_tags - 1), pick(0, 3));
      next.wdata = random_data();
      next.be = ($urandom_range(1)) ? 16'hFFFF : random_be();
      return 1;
    end
    next.op = OP_LOAD;
    for (int attempt = 0; attempt < 8; attempt++) begin
      gva_t gva;
      bit waits;
      next.addr = make_ea(SEG_A, pick(0, workload_sets - 1), pick(0, workload_tags - 1), pick(0, 3), pick(0, 1));
      void'(model.segments.translate(next.addr, gva));
      waits = model.load_would_wait(gva);
      if (lsu_req_valid && lsu_req_op == OP_STORE && lsu_req_addr[63:4] == next.addr[63:4] &&
          (next.addr[3] ? lsu_req_be[15:8] : lsu_req_be[7:0]) != 0) waits = 1;
      if (!waits) return 1;
    end
    next.op = OP_STORE;
    next.wdata = random_data();
    next.be = 16'hFFFF;
    return 1;
  endfunction

  // Maintenance master and its checks, on clk_mnt

  always @(posedge mnt_ack) ack_rise_time = $realtime;

  always @(posedge clk_mnt) begin
    bit rise;
    bit fall;
    mcycle++;

    if (!rst_mnt_n) begin
      if (!mnt_reset_seen) begin
        mnt_reset_seen = 1;
        mnt_reset_edge = mcycle;
      end
      if (mcycle == mnt_reset_edge + 3) mnt_judged = 1;
    end else if (mnt_reset_seen) begin
      mnt_reset_seen = 0;
      mnt_release_edge = mcycle;
    end
    mnt_quiet = mnt_judged && !rst_mnt_n && mcycle >= mnt_reset_edge + 3;
    rise = mnt_judged && mnt_ack === 1'b1 && mnt_ack_prev !== 1'b1;
    fall = mnt_judged && mnt_ack !== 1'b1 && mnt_ack_prev === 1'b1;
    if (mnt_judged && $isunknown(mnt_ack)) fail("mnt_ack is unknown");
    if (mnt_quiet && mnt_ack === 1'b1) fail("mnt_ack high while the maintenance domain is in reset");

    if (!rst_mnt_n) begin
      if (mnt_state == M_REQ || mnt_state == M_DROP) begin
        if (mnt_cmd_hold) begin
          mnt_state = M_HELD;
        end else begin
          mnt_req <= 1'b0;
          if (mnt_drop_payload) begin
            mnt_we <= 1'b1;
            mnt_addr <= mnt_drop_addr;
            mnt_wdata <= mnt_drop_wdata;
          end
          mnt_state = M_IDLE;
          mnt_abandoned = 1;
          mnt_done = 1;
          mnt_busy = 0;
        end
      end
    end else begin
      case (mnt_state)
        M_IDLE: begin
          if (rise) fail("mnt_ack rose with no request");
          if (mnt_cmd_valid && !mnt_busy) begin
            mnt_busy = 1;
            mnt_done = 0;
            mnt_abandoned = 0;
            mnt_overlap = 0;
            mnt_acked = 0;
            mnt_cmd_valid = 0;
            mnt_req <= 1'b1;
            mnt_we <= mnt_cmd_write;
            mnt_addr <= mnt_cmd_addr;
            mnt_wdata <= mnt_cmd_wdata;
            mnt_snap0 = take_view();
            mnt_deadline = mcycle + 11;
            if (mnt_cmd_write && mnt_cmd_addr == REG_MODE) begin
              count_enable_lo = count_enable_lo & mnt_cmd_wdata[0];
              count_enable_hi = count_enable_hi | mnt_cmd_wdata[0];
            end
            mnt_state = M_REQ;
          end
        end
        M_REQ: begin
          if (rise) begin
            mnt_snap1 = take_view();
            mnt_snap_taken = view_before(ack_rise_time - 20.0);
            mnt_result = mnt_rdata;
            mnt_rdata_seen = mnt_rdata;
            mnt_acked = 1;
            if (!mnt_we && $isunknown(mnt_rdata)) fail("mnt_rdata is unknown when mnt_ack rises");
            if (!mnt_overlap) begin
              if (mnt_we) apply_register_write(mnt_addr, mnt_wdata, mnt_snap0);
              else if (mnt_cmd_check) check_register_read(mnt_addr, mnt_rdata, mnt_snap0, mnt_snap1, mnt_snap_taken);
            end else if (mnt_we && mnt_addr >= REG_LOADS && mnt_addr <= REG_PARITY_ERRORS) begin
              count_unknown[int'(mnt_addr) - 8] = 1;
            end else if (mnt_we && mnt_addr == REG_MODE) begin
              mode_value = mnt_wdata[1:0];
              count_enable_lo = 0;
              count_enable_hi = 1;
            end
            mnt_req <= 1'b0;
            mnt_deadline = mcycle + 11;
            mnt_state = M_DROP;
          end else begin
            if (fall) fail("mnt_ack fell while mnt_req was high");
            if (mcycle > mnt_deadline) begin
              fail($sformatf("no mnt_ack within 10 cycles of mnt_req (register %h)", mnt_addr));
              mnt_deadline = mcycle + 1000;
            end
          end
        end
        M_DROP: begin
          if (fall) begin
            mnt_state = M_IDLE;
            mnt_done = 1;
            mnt_busy = 0;
          end else begin
            if (!mnt_we && mnt_rdata !== mnt_rdata_seen) fail("mnt_rdata changed while mnt_ack was high");
            if (mcycle > mnt_deadline) begin
              fail("mnt_ack did not fall within 10 cycles of mnt_req falling");
              mnt_deadline = mcycle + 1000;
            end
          end
        end
        M_HELD: begin
          if (rise) fail("mnt_ack rose for a request held through a maintenance reset");
          if (mcycle >= mnt_release_edge + mnt_hold_after) begin
            mnt_req <= 1'b0;
            mnt_state = M_IDLE;
            mnt_abandoned = 1;
            mnt_done = 1;
            mnt_busy = 0;
          end
        end
        default: mnt_state = M_IDLE;
      endcase
    end

    // Read data between reads
    // mnt_rdata keeps the last value read until the next read is acknowledged, through writes and core resets.
    // A maintenance reset leaves it undefined until then.
    if (!rst_mnt_n) begin
      rdata_kept_valid = 0;
    end else if (mnt_judged) begin
      if (rise && !mnt_we) begin
        rdata_kept = mnt_rdata;
        rdata_kept_valid = 1;
      end else if (rdata_kept_valid && mnt_rdata !== rdata_kept) begin
        fail($sformatf("mnt_rdata changed from %h to %h between read acknowledges", rdata_kept, mnt_rdata));
        rdata_kept = mnt_rdata;
      end
    end
    mnt_ack_prev = mnt_ack;
  end

  // Test steps, all run on the falling edge of clk

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic offer(logic [1:0] op, logic [63:0] addr, logic [127:0] wdata = '0, logic [15:0] be = '0,
                       bit prompt = 0, bit after_wait = 0);
    command_queue.push_back('{op: op, addr: addr, wdata: wdata, be: be, prompt: prompt, after_wait: after_wait});
  endtask

  task automatic load(logic [63:0] addr, bit prompt = 0);
    offer(OP_LOAD, addr, '0, '0, prompt);
  endtask

  task automatic store(logic [63:0] addr, logic [127:0] data, logic [15:0] be, bit prompt = 0);
    offer(OP_STORE, addr, data, be, prompt);
  endtask

  // A load or store that must wait for one store or one miss, answered 5 cycles after that wait ends
  task automatic waiting_load(logic [63:0] addr);
    offer(OP_LOAD, addr, '0, '0, 0, 1);
  endtask

  task automatic waiting_store(logic [63:0] addr, logic [127:0] data, logic [15:0] be);
    offer(OP_STORE, addr, data, be, 0, 1);
  endtask

  task automatic wait_offers_taken();
    while (command_queue.size() > 0 || lsu_req_valid) @(negedge clk);
  endtask

  task automatic insert_segment(logic [35:0] segment, logic [45:0] gsid, bit shared);
    offer(OP_INSERT, {segment, 28'h0}, {81'd0, shared, gsid});
  endtask

  task automatic remove_segment(logic [35:0] segment);
    offer(OP_REMOVE, {segment, 28'h0});
  endtask

  function automatic bit idle();
    if (command_queue.size() > 0 || lsu_req_valid || generator != 0) return 0;
    if (requests_outstanding() > 0 || model.stores_outstanding() > 0 || credit_due.size() > 0) return 0;
    if (inv_waiting.size() > 0 || inv_unacked.size() > 0 || refill_active) return 0;
    for (int i = 0; i < 4; i++) if (miss_open[i]) return 0;
    return 1;
  endfunction

  task automatic settle(int limit = 20000);
    int waited;
    waited = 0;
    while (!idle() && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!idle()) begin
      fail($sformatf("traffic did not drain within %0d cycles (%0d requests, %0d stores, %0d invalidations waiting)",
                     limit, requests_outstanding(), model.stores_outstanding(), inv_waiting.size() + inv_unacked.size()));
      command_queue.delete();
    end
    @(negedge clk);
  endtask

  task automatic wait_until_true(ref bit condition, input int limit, input string what);
    int waited;
    waited = 0;
    while (!condition && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!condition) fail($sformatf("timed out waiting for %s", what));
  endtask

  task automatic wait_miss(line_addr_t line, int from, int limit = 400);
    int waited;
    waited = 0;
    while (misses_on_line(line, from) == 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (misses_on_line(line, from) == 0) fail($sformatf("no miss request for line %h", line));
  endtask

  task automatic wait_acks();
    int waited;
    waited = 0;
    while ((inv_waiting.size() > 0 || inv_unacked.size() > 0) && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (inv_waiting.size() > 0 || inv_unacked.size() > 0) fail("invalidations were not acknowledged");
  endtask

  // Maintenance access: start it, then wait for the master to finish it
  task automatic mnt_start(bit write, logic [7:0] addr, logic [31:0] wdata, bit check = 1, bit hold = 0);
    while (mnt_busy || mnt_cmd_valid) @(negedge clk);
    mnt_cmd_write = write;
    mnt_cmd_addr = addr;
    mnt_cmd_wdata = wdata;
    mnt_cmd_check = check;
    mnt_cmd_hold = hold;
    mnt_done = 0;
    mnt_cmd_valid = 1;
    while (mnt_cmd_valid) @(negedge clk);
  endtask

  task automatic mnt_finish(output logic [31:0] rdata, input int limit = 4000);
    int waited;
    waited = 0;
    while (!mnt_done && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!mnt_done) fail("maintenance access did not complete");
    rdata = mnt_result;
  endtask

  task automatic mnt_read(logic [7:0] addr, output logic [31:0] rdata, input bit check = 1);
    mnt_start(0, addr, '0, check);
    mnt_finish(rdata);
  endtask

  task automatic mnt_write(logic [7:0] addr, logic [31:0] wdata);
    logic [31:0] ignored;
    mnt_start(1, addr, wdata);
    mnt_finish(ignored);
  endtask

  // Read every register and check it against the bench's view
  task automatic check_all_registers();
    logic [31:0] value;
    mnt_read(REG_CONFIG, value);
    mnt_read(REG_MODE, value);
    mnt_read(REG_FAULT_STATUS, value);
    mnt_read(REG_FAULT_ADDR_LO, value);
    mnt_read(REG_FAULT_ADDR_HI, value);
    for (int addr = 8; addr <= 14; addr++) mnt_read(8'(addr), value);
  endtask

  task automatic core_reset(int length);
    @(negedge clk);
    rst_n = 1'b0;
    cycles(length);
    rst_n = 1'b1;
  endtask

  task automatic wait_out_of_reset();
    int waited;
    waited = 0;
    while ((core_in_reset || !rst_n) && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    if (core_in_reset) fail("the core domain did not come out of reset");
  endtask

  // Start-up: sizes from CONFIG and the segments most tests use
  task automatic read_config();
    logic [31:0] value;
    mnt_read(REG_CONFIG, value);
    if (config_known) model.set_entries(int'(config_value[7:0]));
  endtask

  task automatic map_common_segments();
    insert_segment(SEG_A, GSID_A, 0);
    insert_segment(SEG_B, GSID_B, 0);
    insert_segment(SEG_C, GSID_S, 1);
    insert_segment(SEG_D, GSID_S, 1);
    settle();
  endtask

  // Tests

  function automatic logic [15:0] chunk_mask(int style, int index);
    case (style)
      0: return 16'hFFFF;
      1: return 16'h00FF << (4 * index);
      2: return 16'h000F << (4 * index);
      default: return random_be();
    endcase
  endfunction

  // Eight resident lines in a set, touched in order so that the pseudo-LRU state is the same every time
  task automatic fill_set(int set);
    for (int tag = 0; tag < 8; tag++) begin
      load(make_ea(SEG_A, set, tag));
      settle();
    end
    for (int tag = 0; tag < 8; tag++) load(make_ea(SEG_A, set, tag));
    settle();
  endtask

  // Which lines miss, seen as miss requests while refills are held
  task automatic probe(int set, int first_tag, int count, output bit missing [$]);
    int from;
    refill_hold = 1;
    from = miss_log.size();
    for (int tag = first_tag; tag < first_tag + count; tag++) load(make_ea(SEG_A, set, tag));
    while (command_queue.size() > 0 || lsu_req_valid) @(negedge clk);
    cycles(40);
    missing.delete();
    for (int tag = first_tag; tag < first_tag + count; tag++)
      missing.push_back(misses_on_line(make_line(GSID_A, set, tag), from) > 0);
    refill_hold = 0;
    settle();
  endtask

  task automatic read_line(logic [35:0] segment, int set, int tag);
    for (int chunk = 0; chunk < 4; chunk++)
      for (int dw = 0; dw < 2; dw++) load(make_ea(segment, set, tag, chunk, dw));
  endtask

  task automatic test_basic();
    int misses_before;

    // every fault code from an empty segment buffer
    load(make_ea(SEG_A, 1, 0), 1);
    store(make_ea(SEG_A, 1, 0, 1), random_data(), 16'hFFFF, 1);
    remove_segment(SEG_A);
    settle();
    insert_segment(SEG_A, GSID_A, 0);
    insert_segment(SEG_A, GSID_B, 0);
    insert_segment(SEG_B, GSID_A, 0);
    insert_segment(SEG_B, GSID_B, 0);
    settle();

    // misses answered from each beat, then four misses on one set with a slow L2
    for (int chunk = 0; chunk < 4; chunk++) begin
      load(make_ea(SEG_A, 2, chunk, chunk, chunk % 2));
      settle();
    end
    beat_gap_pct = 50;
    beat_gap_max = 3;
    miss_ready_pct = 50;
    refill_delay_max = 20;
    for (int tag = 4; tag < 8; tag++) load(make_ea(SEG_A, 2, tag, tag % 4, 1));
    settle();
    beat_gap_pct = 0;
    miss_ready_pct = 100;
    refill_delay_max = 6;

    // isolated hits, then a stream of hits, all 4 cycles pin to pin
    for (int chunk = 0; chunk < 4; chunk++)
      for (int dw = 0; dw < 2; dw++) begin
        load(make_ea(SEG_A, 2, 0, chunk, dw), 1);
        settle();
      end
    for (int i = 0; i < 32; i++) load(make_ea(SEG_A, 2, i % 8, i % 4, (i / 4) % 2), 1);
    settle();

    // a store hit read back
    store(make_ea(SEG_A, 2, 1, 1), random_data(), 16'h0FF0, 1);
    settle();
    load(make_ea(SEG_A, 2, 1, 1, 0), 1);
    load(make_ea(SEG_A, 2, 1, 1, 1), 1);
    settle();

    // a store miss allocates nothing
    misses_before = miss_log.size();
    store(make_ea(SEG_A, 9, 5, 2), random_data(), 16'hFFFF, 1);
    settle();
    if (miss_log.size() != misses_before) fail("a store that missed sent a miss request");
    load(make_ea(SEG_A, 9, 5, 2, 1));
    settle();
    if (misses_on_line(make_line(GSID_A, 9, 5), misses_before) != 1) fail("the load after a store miss did not miss");
    load(make_ea(SEG_A, 9, 5, 2, 0), 1);
    settle();

    // another segment, its removal, shared mappings
    load(make_ea(SEG_B, 2, 0, 0, 0));
    settle();
    remove_segment(SEG_B);
    load(make_ea(SEG_B, 2, 0, 0, 0));
    remove_segment(SEG_B);
    insert_segment(SEG_C, GSID_S, 1);
    insert_segment(SEG_D, GSID_S, 1);
    insert_segment(SEG_E, GSID_S, 0);
    settle();
    store(make_ea(SEG_C, 3, 2, 1), random_data(), 16'hFFFF);
    load(make_ea(SEG_D, 3, 2, 1, 0));
    load(make_ea(SEG_D, 3, 2, 1, 1));
    settle();
    load(make_ea(SEG_D, 3, 2, 1, 1), 1);
    load(make_ea(SEG_C, 3, 2, 1, 0), 1);
    settle();
    if (prompt_checked < 40) fail($sformatf("only %0d responses were timed", prompt_checked));
  endtask

  task automatic test_store_chunk();
    map_common_segments();
    for (int tag = 0; tag < 4; tag++) load(make_ea(SEG_A, 10, tag));
    settle();

    // two to four stores to one chunk, then a load in each of the next three cycles
    for (int speed = 0; speed < 2; speed++) begin
      credit_delay_min = speed ? 8 : 0;
      credit_delay_max = speed ? 20 : 2;
      for (int count = 2; count <= 4; count++)
        for (int style = 0; style < 4; style++)
          for (int tail = 0; tail < 2; tail++) begin
            int tag;
            int chunk;
            tag = (count + style) % 4;
            chunk = (count + style + speed + tail) % 4;
            for (int i = 0; i < count; i++) store(make_ea(SEG_A, 10, tag, chunk), random_data(), chunk_mask(style, i));
            for (int i = 0; i < 3; i++) load(make_ea(SEG_A, 10, tag, chunk, (i + tail) % 2));
            settle();
            load(make_ea(SEG_A, 10, tag, chunk, 0));
            load(make_ea(SEG_A, 10, tag, chunk, 1));
            settle();
          end
    end
    credit_delay_min = 1;
    credit_delay_max = 4;

    // byte 8 then byte 0 of one chunk on consecutive cycles
    store(make_ea(SEG_A, 10, 0, 0), random_data(), 16'h0100);
    store(make_ea(SEG_A, 10, 0, 0), random_data(), 16'h0001);
    settle();
    load(make_ea(SEG_A, 10, 0, 0, 0));
    load(make_ea(SEG_A, 10, 0, 0, 1));
    settle();

    // the same chunk number in two ways of one set must not merge into each other
    for (int i = 0; i < 6; i++) store(make_ea(SEG_A, 10, i % 2, 2), random_data(), chunk_mask(3, i));
    for (int i = 0; i < 3; i++) load(make_ea(SEG_A, 10, i % 2, 2, i / 2));
    settle();
    read_line(SEG_A, 10, 0);
    read_line(SEG_A, 10, 1);
    settle();

    // stores and loads interleaved on one chunk, and stores to every chunk of a line
    for (int round = 0; round < 8; round++) begin
      for (int i = 0; i < 6; i++) begin
        if ((i + round) % 3 == 2) load(make_ea(SEG_A, 10, 3, round % 4, i % 2));
        else store(make_ea(SEG_A, 10, 3, round % 4), random_data(), random_be());
      end
      for (int chunk = 0; chunk < 4; chunk++) store(make_ea(SEG_A, 10, 2, chunk), random_data(), random_be());
      for (int chunk = 0; chunk < 4; chunk++) load(make_ea(SEG_A, 10, 2, chunk, round % 2));
      settle();
    end

    // back-to-back stores to a line that is not cached
    for (int i = 0; i < 4; i++) store(make_ea(SEG_A, 11, 0, 1), random_data(), chunk_mask(1, i));
    for (int i = 0; i < 3; i++) load(make_ea(SEG_A, 11, 0, 1, i % 2));
    settle();
    read_line(SEG_A, 10, 3);
    read_line(SEG_A, 11, 0);
    settle();
  endtask

  // A full set, a miss with its refill held, and a burst of requests around one refill beat
  task automatic refill_scenario(int set, int victim, int beat, int pattern, int gap);
    int from;
    int head_start;
    line_addr_t fresh;
    fresh = make_line(GSID_A, set, 8);
    fill_set(set);
    fixed_gap = gap;
    refill_hold = 1;
    from = miss_log.size();
    load(make_ea(SEG_A, set, 8, pick(0, 3), pick(0, 1)));
    wait_miss(fresh, from);

    // request i is accepted about i - 4 cycles from the chosen beat
    head_start = beat * (1 + gap) - 4;
    if (head_start < 0) begin
      refill_burst(set, victim, pattern);
      cycles(-head_start);
      refill_hold = 0;
    end else begin
      refill_hold = 0;
      cycles(head_start);
      refill_burst(set, victim, pattern);
    end
    settle();
    fixed_gap = -1;
    read_line(SEG_A, set, victim);
    read_line(SEG_A, set, 8);
    settle();
    if (pattern == 4 && misses_on_line(fresh, from) != 1)
      fail("a load that met the install sent a second miss request");
  endtask

  task automatic refill_burst(int set, int victim, int pattern);
    for (int i = 0; i < 9; i++) begin
      int chunk;
      chunk = (i + pattern) % 4;
      case ((pattern == 4) ? 3 : (i + pattern) % 4)
        0: store(make_ea(SEG_A, set, victim, chunk), random_data(), random_be());
        1: load(make_ea(SEG_A, set, victim, chunk, i % 2));
        2: store(make_ea(SEG_A, set, 8, chunk), random_data(), random_be());
        default: load(make_ea(SEG_A, set, 8, chunk, i % 2));
      endcase
    end
  endtask

  // Pseudo-LRU tree of one set
  function automatic logic [2:0] plru_victim(logic [6:0] bits);
    logic upper_pair;
    upper_pair = bits[0] ? bits[2] : bits[1];
    return {bits[0], upper_pair, bits[3 + {bits[0], upper_pair}]};
  endfunction

  function automatic logic [6:0] plru_touch(logic [6:0] bits, logic [2:0] way);
    bits[0] = ~way[2];
    bits[1 + way[2]] = ~way[1];
    bits[3 + way[2:1]] = ~way[0];
    return bits;
  endfunction

  // Touch orders of the eight ways of a set whose last three are, by kind: pair partners in one half and a way of
  // the other half; the newer ways of both quarters of one half and a way of the other; pair partners and a way of
  // the other quarter of the same half
  function automatic void touch_order(int kind, int half, int newer, output int order [8]);
    int last [3];
    int slot;
    bit used [8];
    case (kind)
      0: last = '{half + 1 - newer, half + newer, 7 - half};
      1: last = '{half + 2 + newer, half + newer, 7 - half};
      default: last = '{half + 1 - newer, half + newer, half + 3};
    endcase
    foreach (used[i]) used[i] = 0;
    foreach (last[i]) used[last[i]] = 1;
    slot = 0;
    for (int way = 0; way < 8; way++)
      if (!used[way]) begin
        order[slot] = way;
        slot++;
      end
    for (int i = 0; i < 3; i++) order[5 + i] = last[i];
  endfunction

  task automatic test_refill_race();
    bit missing [$];
    int victim;
    int set;
    int found;
    map_common_segments();

    // learn which line a refill into a full set evicts
    fill_set(1);
    load(make_ea(SEG_A, 1, 8));
    settle();
    probe(1, 0, 9, missing);
    victim = -1;
    found = 0;
    for (int i = 0; i < 8; i++)
      if (missing[i]) begin
        found++;
        if (victim < 0) victim = i;
      end
    if (found != 1 || missing[8]) fail($sformatf("a refill into a full set evicted %0d lines and kept itself %0d", found, !missing[8]));
    if (victim < 0) victim = 0;
    $display("victim of a refill into a set filled in order: line %0d", victim);

    // an invalid way is used before any line is evicted
    for (int tag = 0; tag < 7; tag++) load(make_ea(SEG_A, 120, tag));
    settle();
    load(make_ea(SEG_A, 120, 8));
    settle();
    probe(120, 0, 9, missing);
    foreach (missing[i]) if (missing[i] && i != 7) fail($sformatf("line %0d of a set with a free way was evicted", i));
    fill_set(121);
    external_write(make_line(GSID_A, 121, 5), 1);
    wait_acks();
    load(make_ea(SEG_A, 121, 8));
    settle();
    probe(121, 0, 9, missing);
    foreach (missing[i])
      if (missing[i] && i != 5) fail($sformatf("line %0d was evicted although an invalidated way was free", i));

    // requests to the victim and the new line around beats 0 and 3
    set = 2;
    for (int beat = 0; beat <= 3; beat += 3)
      for (int gap = 0; gap <= 2; gap += 2)
        for (int pattern = 0; pattern < 5; pattern++) begin
          refill_scenario(set, victim, beat, pattern, gap);
          set++;
        end

    // two misses on one set take two different victims
    fill_set(set);
    refill_hold = 1;
    found = miss_log.size();
    load(make_ea(SEG_A, set, 8, 1, 0));
    load(make_ea(SEG_A, set, 9, 2, 1));
    wait_miss(make_line(GSID_A, set, 8), found);
    wait_miss(make_line(GSID_A, set, 9), found);
    for (int i = 0; i < 10; i++) load(make_ea(SEG_A, set, 8 + i % 2, i % 4, i % 2));
    fixed_gap = 1;
    cycles(3);
    refill_hold = 0;
    settle();
    fixed_gap = -1;
    probe(set, 0, 10, missing);
    found = 0;
    for (int i = 0; i < 8; i++) found += missing[i];
    if (found != 2 || missing[8] || missing[9])
      fail($sformatf("two refills into a full set evicted %0d lines, new lines kept %0d %0d", found, !missing[8], !missing[9]));
    set++;

    // every miss entry open on one set, a fifth miss and hits to the set behind them
    fill_set(set);
    refill_hold = 1;
    found = miss_log.size();
    for (int tag = 8; tag < 12; tag++) load(make_ea(SEG_A, set, tag, tag % 4, 0));
    for (int tag = 8; tag < 12; tag++) wait_miss(make_line(GSID_A, set, tag), found);
    load(make_ea(SEG_A, set, 12, 3, 1));
    for (int i = 0; i < 8; i++) load(make_ea(SEG_A, set, i, i % 4, 1));
    cycles(40);
    if (misses_on_line(make_line(GSID_A, set, 12), found) != 0) fail("a fifth miss was sent with four open");
    beat_gap_pct = 40;
    beat_gap_max = 3;
    refill_hold = 0;
    settle();
    beat_gap_pct = 0;
    for (int tag = 0; tag < 13; tag++) read_line(SEG_A, set, tag);
    settle();

    // victim choice in every set, from an empty cache
    @(negedge clk);
    rst_n = 1'b0;
    cycles(6);
    rst_n = 1'b1;
    wait_out_of_reset();
    map_common_segments();
    victim_sweep();
  endtask

  // Each set gets six rounds of eight uses, a refill, the last three uses again (which must hit) and a second
  // refill, and the two lines evicted must be those that the tree predicts. The lines are probed with allocation
  // disabled, so that a probe evicts nothing. Sets whose numbers differ in one bit get different touch orders. In
  // round 5 nothing is used between the refills, and the ways are touched upwards in sets of even parity and
  // downwards in the others, so a refill that updated its tree from another set would move the second victim.
  task automatic victim_sweep();
    int slot_tag [128][8];
    int slot_way [128][8];
    logic [6:0] tree [128];
    logic [2:0] first_way [128];
    logic [2:0] second_way [128];
    int orders [128][8];
    int order [8];
    int from;
    int filled;
    int found;
    int tag_first;
    int tag_second;
    bit uses_between;
    filled = refill_log.size();

    // the four misses of a set in each pass take the free ways in order
    for (int set = 0; set < 128; set++)
      for (int slot = 0; slot < 8; slot++) begin
        slot_tag[set][slot] = slot;
        slot_way[set][slot] = (slot & 4) + (($countones(7'(set)) % 2) ? 3 - slot % 4 : slot % 4);
      end
    for (int pass = 0; pass < 2; pass++)
      for (int set = 0; set < 128; set++)
        for (int i = 0; i < 4; i++) load(make_ea(SEG_A, set, 4 * pass + (($countones(7'(set)) % 2) ? 3 - i : i)));
    settle();

    // the first round takes the refills as the uses, in the order their last beats came
    for (int set = 0; set < 128; set++) begin
      int count;
      count = 8;
      for (int i = filled; i < refill_log.size(); i++)
        if (int'(refill_log[i][6:0]) == set && count > 0) begin
          count--;
          orders[set][7 - count] = int'(refill_log[i][21:7]);
        end
    end

    for (int round = 0; round < 6; round++) begin
      tag_first = 8 + 2 * round;
      tag_second = 9 + 2 * round;
      uses_between = round < 5;
      if (round > 0) begin
        for (int set = 0; set < 128; set++) begin
          if (round < 5) begin
            touch_order((round < 3) ? round - 1 : 2, 4 * (($countones(7'(set)) + round) % 2), (set / 2) % 2, order);
          end else begin
            for (int slot = 0; slot < 8; slot++)
              order[($countones(7'(set)) % 2) ? 7 - slot_way[set][slot] : slot_way[set][slot]] = slot;
          end
          orders[set] = order;
          foreach (order[i]) load(make_ea(SEG_A, set, slot_tag[set][order[i]], i % 4, 0));
        end
        settle();
      end

      // expected victims
      for (int set = 0; set < 128; set++) begin
        tree[set] = '0;
        foreach (orders[set][i]) tree[set] = plru_touch(tree[set], 3'(slot_way[set][orders[set][i]]));
        first_way[set] = plru_victim(tree[set]);
        tree[set] = plru_touch(tree[set], first_way[set]);
        if (uses_between)
          for (int i = 5; i < 8; i++) tree[set] = plru_touch(tree[set], 3'(slot_way[set][orders[set][i]]));
        second_way[set] = plru_victim(tree[set]);
      end

      for (int set = 0; set < 128; set++) load(make_ea(SEG_A, set, tag_first));
      settle();
      if (uses_between) begin
        from = miss_log.size();
        for (int set = 0; set < 128; set++)
          for (int i = 5; i < 8; i++) load(make_ea(SEG_A, set, slot_tag[set][orders[set][i]], i % 4, 1));
        settle();
        for (int set = 0; set < 128; set++)
          for (int i = 5; i < 8; i++)
            if (misses_on_line(make_line(GSID_A, set, slot_tag[set][orders[set][i]]), from) != 0)
              fail($sformatf("set %0d: a refill evicted line %0d, used %0d accesses before the miss", set,
                             slot_tag[set][orders[set][i]], 8 - i));
      end
      for (int set = 0; set < 128; set++) load(make_ea(SEG_A, set, tag_second));
      settle();

      mnt_write(REG_MODE, 32'h3);
      from = miss_log.size();
      for (int set = 0; set < 128; set++) begin
        for (int slot = 0; slot < 8; slot++) load(make_ea(SEG_A, set, slot_tag[set][slot], slot % 4, 1));
        load(make_ea(SEG_A, set, tag_first, 1, 1));
        load(make_ea(SEG_A, set, tag_second, 2, 1));
      end
      settle();
      mnt_write(REG_MODE, 32'h1);

      for (int set = 0; set < 128; set++) begin
        int expected_first;
        int expected_second;
        bit first_gone;
        string evicted;
        order = orders[set];
        found = 0;
        evicted = "";
        first_gone = misses_on_line(make_line(GSID_A, set, tag_first), from) != 0;
        if (first_gone) evicted = $sformatf(" %0d", tag_first);
        if (misses_on_line(make_line(GSID_A, set, tag_second), from) != 0)
          fail($sformatf("set %0d: the line refilled last is missing", set));
        expected_first = -1;
        expected_second = -1;
        for (int slot = 0; slot < 8; slot++) begin
          if (slot_way[set][slot] == int'(first_way[set])) expected_first = slot;
          if (slot_way[set][slot] == int'(second_way[set])) expected_second = slot;
          if (misses_on_line(make_line(GSID_A, set, slot_tag[set][slot]), from) != 0) begin
            found++;
            evicted = $sformatf("%s %0d", evicted, slot_tag[set][slot]);
            for (int i = 5; i < 8; i++)
              if (order[i] == slot)
                fail($sformatf("set %0d: the second refill evicted line %0d, used %0d accesses before it", set,
                               slot_tag[set][slot], 8 - i));
          end
        end
        if (found + first_gone != 2) fail($sformatf("set %0d: two refills into a full set evicted %0d lines", set,
                                                    found + first_gone));

        // exact victims, where the second refill may take the way of the first
        if (first_way[set] == second_way[set]) begin
          if (!first_gone || found != 1 ||
              misses_on_line(make_line(GSID_A, set, slot_tag[set][expected_first]), from) == 0)
            fail($sformatf("set %0d, round %0d: the refills evicted lines%s, expected %0d and %0d (ways %0d, %0d)",
                           set, round, evicted, slot_tag[set][expected_first], tag_first, first_way[set],
                           second_way[set]));
          slot_tag[set][expected_first] = tag_second;
        end else begin
          if (first_gone || found != 2 ||
              misses_on_line(make_line(GSID_A, set, slot_tag[set][expected_first]), from) == 0 ||
              misses_on_line(make_line(GSID_A, set, slot_tag[set][expected_second]), from) == 0)
            fail($sformatf("set %0d, round %0d: the refills evicted lines%s, expected %0d and %0d (ways %0d, %0d)",
                           set, round, evicted, slot_tag[set][expected_first], slot_tag[set][expected_second],
                           first_way[set], second_way[set]));
          slot_tag[set][expected_first] = tag_first;
          slot_tag[set][expected_second] = tag_second;
        end
      end
    end
  endtask

  task automatic test_ordering();
    line_addr_t line;
    int from;
    map_common_segments();

    // credits used up, then stores and loads interleaved on a line that is not cached (R2)
    credit_hold = 1;
    for (int i = 0; i < 4; i++) store(make_ea(SEG_A, 21, 0, i), random_data(), 16'hFFFF);
    cycles(30);
    from = miss_log.size();
    store(make_ea(SEG_A, 20, 0, 0), random_data(), 16'h00FF);
    load(make_ea(SEG_A, 20, 0, 1, 0));
    store(make_ea(SEG_A, 20, 0, 2), random_data(), 16'hFF00);
    load(make_ea(SEG_A, 20, 0, 0, 0));
    load(make_ea(SEG_A, 20, 0, 2, 1));
    store(make_ea(SEG_A, 20, 0, 1), random_data(), 16'h0F0F);
    load(make_ea(SEG_A, 20, 0, 1, 1));
    load(make_ea(SEG_A, 20, 0, 3, 0));
    cycles(150);
    if (misses_on_line(make_line(GSID_A, 20, 0), from) != 0) fail("a miss was sent while an older store had no credit");
    credit_hold = 0;
    settle();
    read_line(SEG_A, 20, 0);
    settle();

    // random sequences on one or two lines, credits held part of the time
    for (int round = 0; round < 8; round++) begin
      credit_hold = 1;
      for (int i = 0; i < 16; i++) begin
        int tag;
        tag = (round % 2) ? i % 2 : 0;
        if ($urandom_range(1)) load(make_ea(SEG_A, 22 + round, tag, pick(0, 3), pick(0, 1)));
        else store(make_ea(SEG_A, 22 + round, tag, pick(0, 3)), random_data(), random_be());
        if (i == 8) begin
          cycles(pick(10, 60));
          credit_hold = 0;
          cycles(pick(0, 6));
          credit_hold = 1;
        end
      end
      cycles(pick(20, 80));
      credit_hold = 0;
      settle();
      read_line(SEG_A, 22 + round, 0);
      settle();
    end

    // an older store to another chunk of the line holds the miss until its credit, and the line is installed
    credit_hold = 1;
    for (int i = 0; i < 4; i++) store(make_ea(SEG_A, 21, 1, i), random_data(), 16'hFFFF);
    cycles(20);
    line = make_line(GSID_A, 45, 0);
    from = miss_log.size();
    store(make_ea(SEG_A, 45, 0, 0), random_data(), 16'h00FF);
    load(make_ea(SEG_A, 45, 0, 3, 0));
    cycles(60);
    if (misses_on_line(line, from) != 0) fail("a miss was sent ahead of an older store to its line");
    credit_hold = 0;
    settle();
    load(make_ea(SEG_A, 45, 0, 0, 0));
    settle();
    if (misses_on_line(line, from) != 1) fail("the line refilled after an older store was not installed");

    // a younger store on a line whose miss is not sent yet lets the miss go and waits for its last beat
    for (int round = 0; round < 2; round++) begin
      line = make_line(GSID_A, 46 + round, 0);
      from = miss_log.size();
      miss_ready_pct = 0;
      load(make_ea(SEG_A, 46 + round, 0, 0, 0));
      store(make_ea(SEG_A, 46 + round, 0, 0), random_data(), round ? 16'hFFFF : 16'h00FF);
      cycles(15);
      miss_ready_pct = 100;
      fixed_gap = round;
      settle();
      fixed_gap = -1;
      load(make_ea(SEG_A, 46 + round, 0, 0, 0));
      settle();
      if (misses_on_line(line, from) != 2) fail("a refill marked by a younger store was installed");
    end

    // store queue full: stores replay with the loads behind them
    credit_hold = 1;
    for (int i = 0; i < 14; i++) begin
      store(make_ea(SEG_A, 31, i % 3, i % 4), random_data(), random_be());
      if (i % 3 == 0) load(make_ea(SEG_A, 20, 0, i % 4, 0));
    end
    cycles(120);
    credit_hold = 0;
    settle();
    read_line(SEG_A, 31, 0);
    settle();

    // a full store queue holds no request that does not touch its stores
    for (int tag = 0; tag < 4; tag++) load(make_ea(SEG_A, 42, tag));
    load(make_ea(SEG_A, 43, 0));
    settle();
    credit_hold = 1;
    for (int i = 0; i < 8; i++) store(make_ea(SEG_A, 43, i % 2, i % 4), random_data(), 16'h00FF);
    cycles(30);
    for (int i = 0; i < 8; i++) load(make_ea(SEG_A, 42, i % 4, i % 4, i % 2), 1);
    for (int chunk = 0; chunk < 4; chunk++) load(make_ea(SEG_A, 43, 0, chunk, 1), 1);
    from = miss_log.size();
    load(make_ea(SEG_A, 44, 0, 2, 0));
    cycles(40);
    if (misses_on_line(make_line(GSID_A, 44, 0), from) != 1)
      fail("a miss waited for queued stores to other lines");
    while (requests_outstanding() > 0 || refill_active || open_miss_on(make_line(GSID_A, 44, 0))) @(negedge clk);
    cycles(2);
    load(make_ea(SEG_A, 44, 0, 1, 1), 1);
    cycles(10);
    if (misses_on_line(make_line(GSID_A, 44, 0), from) != 1)
      fail("a refill was not installed although no store or invalidation touched its line");
    credit_hold = 0;
    settle();

    // credits returned back to back, in the order sent (R13)
    credit_hold = 1;
    credit_delay_min = 0;
    credit_delay_max = 0;
    for (int i = 0; i < 10; i++) store(make_ea(SEG_A, 32, 0, i % 4), random_data(), random_be());
    cycles(40);
    credit_hold = 0;
    settle();
    credit_delay_min = 1;
    credit_delay_max = 4;

    // a load after an invalidation acknowledge while an old miss is open (R12)
    for (int round = 0; round < 4; round++) begin
      line = make_line(GSID_A, 33 + round, 0);
      refill_hold = 1;
      fixed_gap = round % 2;
      if (round >= 2) miss_ready_pct = 0;
      from = miss_log.size();
      load(make_ea(SEG_A, 33 + round, 0, 3 * (round % 2), 1));
      if (round >= 2) cycles(12);
      else wait_miss(line, from);
      external_write(line, 1);
      wait_acks();
      miss_ready_pct = 100;
      if (round >= 2) wait_miss(line, from);
      load(make_ea(SEG_A, 33 + round, 0, 0, 0));
      load(make_ea(SEG_A, 33 + round, 0, 3, 1));
      cycles(60);
      if (misses_on_line(line, from) != 1) fail("a second miss was sent on a line with an open miss");
      refill_hold = 0;
      settle();
      fixed_gap = -1;
      if (misses_on_line(line, from) != 2) fail("the load after the acknowledge did not send a new miss");
      read_line(SEG_A, 33 + round, 0);
      settle();
    end

    // refills that are not installed, while hits are answered every cycle (R4)
    for (int tag = 0; tag < 4; tag++) load(make_ea(SEG_A, 40, tag));
    settle();
    for (int kind = 0; kind < 3; kind++)
      for (int chunk = 0; chunk < 4; chunk++) begin
        int tag;
        tag = 4 * kind + chunk;
        line = make_line(GSID_A, 41, tag);
        if (kind == 2) mnt_write(REG_MODE, 32'h3);
        refill_hold = 1;
        from = miss_log.size();
        load(make_ea(SEG_A, 41, tag, chunk, chunk % 2));
        wait_miss(line, from);
        if (kind == 0) begin
          store(make_ea(SEG_A, 41, tag, (chunk + 1) % 4), random_data(), 16'hFFFF);
          cycles(10);
        end
        if (kind == 1) begin
          external_write(line, 1);
          wait_acks();
        end
        for (int i = 0; i < 32; i++) load(make_ea(SEG_A, 40, i % 4, (i / 4) % 4, i % 2));
        cycles(pick(2, 10));
        fixed_gap = chunk % 2;
        refill_hold = 0;
        settle();
        fixed_gap = -1;
        if (kind == 2) mnt_write(REG_MODE, 32'h1);
        load(make_ea(SEG_A, 41, tag, chunk, 0));
        settle();
        if (misses_on_line(line, from) != 2) fail($sformatf("a refill that should not install did (kind %0d)", kind));
      end

    // replayed requests answered 5 cycles after the credit or last beat that ends their wait, which comes at
    // a different distance from the acceptance each time
    load(make_ea(SEG_A, 48, 0));
    settle();
    credit_delay_min = 0;
    credit_delay_max = 0;
    for (int delay = 0; delay < 12; delay++) begin
      credit_hold = 1;
      store(make_ea(SEG_A, 48, 0, delay % 4), random_data(), (delay % 2) ? 16'hFF00 : 16'h00FF);
      waiting_load(make_ea(SEG_A, 48, 0, delay % 4, delay % 2));
      wait_offers_taken();
      cycles(delay);
      credit_hold = 0;
      settle();
    end
    for (int delay = 0; delay < 6; delay++) begin
      credit_hold = 1;
      for (int i = 0; i < 8; i++) store(make_ea(SEG_A, 49, 0, i % 4), random_data(), 16'hFFFF);
      waiting_store(make_ea(SEG_A, 49, 1, delay % 4), random_data(), 16'hFFFF);
      wait_offers_taken();
      cycles(delay);
      credit_hold = 0;
      settle();
    end
    credit_delay_min = 1;
    credit_delay_max = 4;
    for (int delay = 0; delay < 6; delay++) begin
      line = make_line(GSID_A, 50 + delay, 0);
      refill_hold = 1;
      fixed_gap = delay % 3;
      from = miss_log.size();
      load(make_ea(SEG_A, 50 + delay, 0, 0, 0));
      wait_miss(line, from);
      waiting_load(make_ea(SEG_A, 50 + delay, 0, 2, 1));
      wait_offers_taken();
      cycles(2 + delay);
      refill_hold = 0;
      settle();
      fixed_gap = -1;
    end
    if (waits_checked != 24) fail($sformatf("%0d answers after a wait were timed, expected 24", waits_checked));
  endtask

  task automatic test_invalidate();
    line_addr_t line;
    int from;
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [31:0] value;
    map_common_segments();

    // a line that is present goes, and the next load misses and sees the new data
    load(make_ea(SEG_A, 70, 0));
    settle();
    mnt_read(REG_INVALIDATIONS, count_before);
    line = make_line(GSID_A, 70, 0);
    from = miss_log.size();
    external_write(line, 1);
    wait_acks();
    for (int chunk = 0; chunk < 4; chunk++) load(make_ea(SEG_A, 70, 0, chunk, 1));
    settle();
    if (misses_on_line(line, from) != 1) fail("a load after the acknowledge hit the invalidated line");
    mnt_read(REG_INVALIDATIONS, count_after);
    if (count_after !== count_before + 1)
      fail($sformatf("INVALIDATIONS went from %0d to %0d for one hit", count_before, count_after));

    // lines that are absent are acknowledged too, and not counted
    invalidate_only(make_line(GSID_A, 71, 0));
    external_write(make_line(GSID_B, 70, 0), 0);
    invalidate_only(make_line(GSID_E, 70, 0));
    wait_acks();
    mnt_read(REG_INVALIDATIONS, value);
    if (value !== count_after)
      fail($sformatf("INVALIDATIONS counted absent lines (%0d, expected %0d)", value, count_after));

    // an open miss, sent or not yet sent, is not installed, and its load may take either data
    for (int round = 0; round < 2; round++) begin
      line = make_line(GSID_A, 72 + round, 0);
      refill_hold = 1;
      if (round == 1) miss_ready_pct = 0;
      from = miss_log.size();
      load(make_ea(SEG_A, 72 + round, 0, 2, 0));
      if (round == 0) wait_miss(line, from);
      else cycles(12);
      external_write(line, 1);
      wait_acks();
      miss_ready_pct = 100;
      refill_hold = 0;
      settle();
      load(make_ea(SEG_A, 72 + round, 0, 2, 0));
      settle();
      if (misses_on_line(line, from) != 2) fail("a refill was installed after its line was invalidated");
    end

    // an invalidation between the beats of a refill
    for (int beat = 1; beat < 4; beat++) begin
      line = make_line(GSID_A, 74 + beat, 0);
      refill_hold = 1;
      hold_before_beat = beat;
      from = miss_log.size();
      load(make_ea(SEG_A, 74 + beat, 0, 3, 1));
      wait_miss(line, from);
      while (!(refill_active && refill_next_beat == beat && refill_gap == 0)) @(negedge clk);
      cycles(2);
      external_write(line, 1);
      wait_acks();
      refill_hold = 0;
      settle();
      hold_before_beat = 0;
      load(make_ea(SEG_A, 74 + beat, 0, 3, 1));
      load(make_ea(SEG_A, 74 + beat, 0, 0, 0));
      settle();
      if (misses_on_line(line, from) != 2) fail($sformatf("a refill invalidated before beat %0d was installed", beat));
    end

    // invalidations meeting loads and stores on the line, at each offset
    for (int offset = -4; offset <= 4; offset++)
      for (int kind = 0; kind < 2; kind++) begin
        int set;
        set = 80 + offset + 4;
        line = make_line(GSID_A, set, kind);
        load(make_ea(SEG_A, set, kind));
        settle();
        if (offset < 0) begin
          invalidation_burst(set, kind, offset);
          cycles(-offset);
          external_write(line, kind);
        end else begin
          external_write(line, kind);
          cycles(offset);
          invalidation_burst(set, kind, offset);
        end
        settle();
        read_line(SEG_A, set, kind);
        settle();
      end

    // a store still queued when its line is invalidated
    load(make_ea(SEG_A, 90, 0));
    settle();
    credit_hold = 1;
    for (int i = 0; i < 4; i++) store(make_ea(SEG_A, 91, 0, i), random_data(), 16'hFFFF);
    store(make_ea(SEG_A, 90, 0, 1), random_data(), 16'h0FF0);
    cycles(10);
    external_write(make_line(GSID_A, 90, 0), 1);
    wait_acks();
    load(make_ea(SEG_A, 90, 0, 1, 1));
    load(make_ea(SEG_A, 90, 0, 2, 0));
    cycles(30);
    credit_hold = 0;
    settle();
    read_line(SEG_A, 90, 0);
    settle();

    // several back to back, present and absent, acknowledged in order
    for (int tag = 0; tag < 3; tag++) load(make_ea(SEG_A, 92, tag));
    settle();
    for (int tag = 0; tag < 6; tag++) begin
      if (tag % 2) invalidate_only(make_line(GSID_A, 92, tag));
      else external_write(make_line(GSID_A, 92, tag), tag % 4 == 0);
    end
    wait_acks();
    for (int tag = 0; tag < 6; tag++) read_line(SEG_A, 92, tag);
    settle();

    // random traffic on a few lines that other agents write often
    random_sets = '{94, 95, 94};
    random_lines.delete();
    for (int tag = 0; tag < 3; tag++) begin
      random_lines.push_back(make_line(GSID_A, 94, tag));
      random_lines.push_back(make_line(GSID_A, 95, tag));
      random_lines.push_back(make_line(GSID_B, 94, tag));
      random_lines.push_back(make_line(GSID_S, 95, tag));
    end
    external_write_permille = 25;
    invalidate_only_permille = 5;
    inv_offer_pct = 70;
    miss_ready_pct = 80;
    beat_gap_pct = 30;
    beat_gap_max = 2;
    credit_delay_max = 10;
    generator = 1;
    cycles(2500);
    generator = 0;
    external_write_permille = 0;
    invalidate_only_permille = 0;
    settle();
  endtask

  task automatic invalidation_burst(int set, int tag, int offset);
    int chunk;
    chunk = (offset + 4) % 4;
    store(make_ea(SEG_A, set, tag, chunk), random_data(), random_be());
    load(make_ea(SEG_A, set, tag, chunk, 0));
    load(make_ea(SEG_A, set, tag, (chunk + 1) % 4, 1));
    store(make_ea(SEG_A, set, tag, (chunk + 2) % 4), random_data(), 16'hFFFF);
    load(make_ea(SEG_A, set, tag, (chunk + 2) % 4, 0));
    load(make_ea(SEG_A, set, tag, chunk, 1));
  endtask

  task automatic test_segments();
    int entries;
    logic [35:0] numbers [$];
    logic [35:0] number;
    entries = model.segments.entries;

    // every entry filled, each insert followed at once by a load and a store through it
    for (int i = 0; i < entries; i++) begin
      number = 36'h1_0000_0000 + 36'(i) * 36'h101;
      numbers.push_back(number);
      insert_segment(number, 46'h100 + 46'(i), 0);
      load(make_ea(number, i % 8, 0, i % 4, 0));
      store(make_ea(number, i % 8, 1, 0), random_data(), 16'hFFFF);
    end
    settle();

    // a shared insert of any resident, unshared GSID conflicts
    for (int i = 0; i < entries; i++) insert_segment(36'h5_0000_0000 + 36'(i), 46'h100 + 46'(i), 1);
    settle();

    // a duplicate and a conflict change nothing
    insert_segment(numbers[0], 46'h999, 0);
    load(make_ea(numbers[0], 1, 0));
    insert_segment(36'h2_0000_0000, 46'h103, 0);
    load(make_ea(36'h2_0000_0000, 1, 0));
    insert_segment(36'h2_0000_0000, 46'h103, 1);
    load(make_ea(36'h2_0000_0000, 1, 0));
    settle();

    // full buffer: replacements at the pointer, wrapping once
    for (int i = 0; i < entries + 3; i++) begin
      number = 36'h3_0000_0000 + 36'(i);
      insert_segment(number, 46'h2000 + 46'(i), 0);
      load(make_ea(number, 2, 0));
      load(make_ea(numbers[i % entries], 2, 0));
      if (i < entries) numbers.push_back(number);
    end
    settle();
    foreach (numbers[i]) load(make_ea(numbers[i], 3, 0, i % 4, i % 2));
    settle();

    // removes: the freed entry is used first, then the pointer goes on
    remove_segment(36'h3_0000_0005);
    load(make_ea(36'h3_0000_0005, 2, 0));
    remove_segment(36'h3_0000_0005);
    remove_segment(36'h3_0000_0009);
    insert_segment(36'h4_0000_0000, 46'h3000, 0);
    load(make_ea(36'h4_0000_0000, 2, 0));
    insert_segment(36'h4_0000_0001, 46'h3001, 0);
    insert_segment(36'h4_0000_0002, 46'h3002, 0);
    load(make_ea(36'h4_0000_0001, 2, 0));
    load(make_ea(36'h4_0000_0002, 2, 0));
    settle();
    foreach (numbers[i]) load(make_ea(numbers[i], 3, 0, i % 4, i % 2));
    settle();

    // shared mappings of one GSID
    for (int i = 0; i < 6; i++) remove_segment(36'h3_0000_0010 + 36'(i));
    insert_segment(SEG_C, GSID_S, 1);
    insert_segment(SEG_D, GSID_S, 1);
    insert_segment(SEG_E, GSID_S, 0);
    insert_segment(SEG_F, GSID_E, 0);
    insert_segment(SEG_E, GSID_E, 1);
    insert_segment(SEG_E, GSID_B, 0);
    load(make_ea(SEG_E, 5, 0));
    settle();
    store(make_ea(SEG_C, 5, 1, 2), random_data(), 16'hFFFF);
    load(make_ea(SEG_D, 5, 1, 2, 0));
    load(make_ea(SEG_D, 5, 1, 2, 1));
    settle();
    load(make_ea(SEG_D, 5, 1, 2, 1));
    remove_segment(SEG_C);
    load(make_ea(SEG_C, 5, 1, 2, 1));
    load(make_ea(SEG_D, 5, 1, 2, 0));
    settle();

    // a segment number mapped again to another GSID
    remove_segment(SEG_D);
    insert_segment(SEG_D, GSID_A, 0);
    load(make_ea(SEG_D, 5, 1, 2, 1));
    store(make_ea(SEG_D, 5, 1, 3), random_data(), 16'hFFFF);
    remove_segment(SEG_D);
    insert_segment(SEG_D, GSID_S, 1);
    load(make_ea(SEG_D, 5, 1, 3, 0));
    settle();

    // every entry shared: an unshared insert of its GSID conflicts, a shared one goes in
    foreach (numbers[i]) remove_segment(numbers[i]);
    for (int i = 0; i < 8; i++) remove_segment(36'h4_0000_0000 + 36'(i));
    remove_segment(SEG_C);
    remove_segment(SEG_D);
    remove_segment(SEG_E);
    remove_segment(SEG_F);
    settle();
    for (int i = 0; i < entries; i++) insert_segment(36'h6_0000_0000 + 36'(i), 46'h5000 + 46'(i), 1);
    for (int i = 0; i < entries; i++) insert_segment(36'h7_0000_0000 + 36'(i), 46'h5000 + 46'(i), 0);
    settle();
    for (int i = 0; i < entries; i++) begin
      insert_segment(36'h7_1000_0000 + 36'(i), 46'h5000 + 46'(i), 1);
      load(make_ea(36'h7_1000_0000 + 36'(i), 6, 0));
    end
    settle();
  endtask

  task automatic test_maint();
    logic [31:0] value;
    logic [31:0] hits_before;
    logic [31:0] replays_before;
    logic [31:0] invalidations_before;
    logic [7:0] unlisted [8];
    unlisted = '{8'h05, 8'h06, 8'h07, 8'h0F, 8'h10, 8'h3F, 8'h80, 8'hFF};
    map_common_segments();
    check_all_registers();

    // unlisted and read-only registers
    foreach (unlisted[i]) begin
      mnt_write(unlisted[i], 32'hFFFF_FFFF);
      mnt_read(unlisted[i], value);
    end
    mnt_write(REG_CONFIG, 32'h1234_5678);
    mnt_write(REG_FAULT_ADDR_LO, 32'h1234_5678);
    mnt_write(REG_FAULT_ADDR_HI, 32'h9ABC_DEF0);
    check_all_registers();

    // MODE bits, and counters taking written values
    mnt_write(REG_MODE, 32'hFFFF_FFFC);
    mnt_read(REG_MODE, value);
    mnt_write(REG_MODE, 32'h3);
    mnt_read(REG_MODE, value);
    mnt_write(REG_MODE, 32'h1);
    for (int addr = 8; addr <= 14; addr++) begin
      mnt_write(8'(addr), 32'hA5A5_0000 + 32'(addr));
      mnt_read(8'(addr), value);
      mnt_write(8'(addr), 32'h0);
    end

    // counted events of known traffic
    load(make_ea(SEG_A, 100, 0));
    load(make_ea(SEG_A, 100, 1));
    settle();
    load(make_ea(SEG_A, 100, 0, 1, 1));
    load(make_ea(SEG_A, 100, 1, 2, 0));
    load(make_ea(SEG_A, 100, 0, 3, 0));
    store(make_ea(SEG_A, 100, 0, 1), random_data(), 16'hFFFF);
    store(make_ea(SEG_A, 100, 1, 0), random_data(), 16'h00F0);
    store(make_ea(SEG_A, 101, 7, 0), random_data(), 16'hFFFF);
    load(make_ea(SEG_E, 100, 0));
    settle();
    mnt_read(REG_STORE_HITS, value);
    if (value !== 32'd2) fail($sformatf("STORE_HITS is %0d after two store hits and one miss", value));
    external_write(make_line(GSID_A, 100, 1), 0);
    invalidate_only(make_line(GSID_A, 102, 0));
    wait_acks();
    mnt_read(REG_INVALIDATIONS, value);
    if (value !== 32'd1) fail($sformatf("INVALIDATIONS is %0d after one hit and one absent line", value));
    mnt_read(REG_REPLAYS, replays_before);
    credit_hold = 1;
    store(make_ea(SEG_A, 100, 0, 2), random_data(), 16'hFFFF);
    load(make_ea(SEG_A, 100, 0, 2, 1));
    cycles(40);
    credit_hold = 0;
    settle();
    mnt_read(REG_REPLAYS, value);
    if (value == replays_before) fail("REPLAYS did not move for a load that waited for a store");
    mnt_read(REG_PARITY_ERRORS, value);
    if (value !== 32'd0) fail($sformatf("PARITY_ERRORS is %0d", value));
    check_all_registers();

    // reads of LOADS while a load hits in every cycle, so that the counter moves during the whole handshake
    // At 1.0 ns six reads outlast 512 hits, so the stream is twice as long.
    for (int i = 0; i < 1024; i++) load(make_ea(SEG_A, 100, 0, (i / 2) % 4, i % 2));
    cycles(8);
    for (int i = 0; i < 6; i++) mnt_read(REG_LOADS, value);
    if (command_queue.size() == 0) fail("test: the stream of hits ended before the last read of LOADS");
    settle();

    // nothing counts with MODE bit 0 clear
    mnt_read(REG_STORE_HITS, hits_before);
    mnt_read(REG_INVALIDATIONS, invalidations_before);
    mnt_write(REG_MODE, 32'h0);
    read_line(SEG_A, 100, 0);
    store(make_ea(SEG_A, 100, 0, 3), random_data(), 16'hFFFF);
    load(make_ea(SEG_A, 103, 0));
    external_write(make_line(GSID_A, 100, 0), 1);
    wait_acks();
    settle();
    check_all_registers();
    mnt_read(REG_STORE_HITS, value);
    if (value !== hits_before) fail("STORE_HITS counted with counters disabled");
    mnt_read(REG_INVALIDATIONS, value);
    if (value !== invalidations_before) fail("INVALIDATIONS counted with counters disabled");
    mnt_write(REG_MODE, 32'h1);

    // counters carry into every bit and wrap, one event of each kind per step
    for (int tag = 0; tag < 4; tag++) load(make_ea(SEG_A, 104, tag));
    settle();
    for (int addr = 8; addr <= 14; addr++) mnt_write(8'(addr), 32'hFFFF_FFFE);
    for (int step = 0; step < 2; step++) begin
      load(make_ea(SEG_A, 105, step));
      store(make_ea(SEG_A, 104, step, 1), random_data(), 16'hFFFF);
      settle();
      external_write(make_line(GSID_A, 104, 2 + step), 1);
      wait_acks();
      for (int addr = 8; addr <= 14; addr++) begin
        mnt_read(8'(addr), value);
        if (addr != 12 && value !== ((addr == 14) ? 32'hFFFF_FFFE : 32'hFFFF_FFFF + 32'(step)))
          fail($sformatf("counter %h reads %h after %0d events from 0xfffffffe", addr, value, step + 1));
      end
    end

    // fault log fields, count, clear and writes without bit 0
    mnt_write(REG_FAULT_STATUS, 32'h1);
    check_all_registers();
    store(make_ea(SEG_E, 7, 3, 2), random_data(), 16'hFFFF);
    load(make_ea(SEG_F, 7, 3, 2, 1));
    insert_segment(SEG_A, GSID_E, 0);
    remove_segment(SEG_F);
    settle();
    check_all_registers();
    mnt_write(REG_FAULT_STATUS, 32'hFFFF_FFFE);
    check_all_registers();
    mnt_write(REG_FAULT_STATUS, 32'h1);
    insert_segment(SEG_F, GSID_A, 0);
    load(make_ea(SEG_E, 7, 3, 2, 1));
    settle();
    check_all_registers();

    // fault count carries into bits 14 and 15 and saturates, with one faulting load per cycle
    mnt_write(REG_FAULT_STATUS, 32'h1);
    for (int quarter = 0; quarter < 4; quarter++) begin
      for (int i = 0; i < 16384; i++) load(make_ea(SEG_E, i % 128, quarter, i % 4, i % 2));
      settle();
      mnt_read(REG_FAULT_STATUS, value);
      if (value[31:16] !== ((quarter == 3) ? 16'hFFFF : 16'h4000 * 16'(quarter + 1)))
        fail($sformatf("fault count is %h after %0d faults", value[31:16], 16384 * (quarter + 1)));
    end
    for (int i = 0; i < 8; i++) store(make_ea(SEG_E, i, 4), random_data(), 16'hFFFF);
    settle();
    mnt_read(REG_FAULT_STATUS, value);
    if (value[31:16] !== 16'hFFFF) fail($sformatf("fault count is %h past its saturation", value[31:16]));
    mnt_write(REG_FAULT_STATUS, 32'h1);
    check_all_registers();

    // accesses while traffic runs
    random_mix = 0;
    miss_ready_pct = 80;
    credit_delay_max = 8;
    external_write_permille = 3;
    random_lines.delete();
    for (int tag = 0; tag < 10; tag++) random_lines.push_back(make_line(GSID_A, random_sets[0], tag));
    generator = 1;
    for (int i = 0; i < 30; i++) begin
      case (i % 6)
        0: mnt_write(REG_MODE, (i % 12 == 0) ? 32'h3 : 32'h1);
        1: mnt_write(REG_LOADS, 32'h100 * i);
        default: mnt_read(8'(pick(0, 15)), value);
      endcase
      cycles(pick(0, 20));
    end
    generator = 0;
    external_write_permille = 0;
    settle();
    mnt_write(REG_MODE, 32'h1);
    mnt_write(REG_FAULT_STATUS, 32'h1);
    check_all_registers();
  endtask

  task automatic test_reset_core();
    logic [31:0] value;
    logic [31:0] readback;
    logic [31:0] old_value;
    logic [31:0] written;
    bit acked_before;
    map_common_segments();

    // a store that hit and still waits for a credit is lost, and its line too (R5)
    load(make_ea(SEG_A, 50, 0));
    settle();
    credit_hold = 1;
    for (int i = 0; i < 4; i++) store(make_ea(SEG_A, 51, 0, i), random_data(), 16'hFFFF);
    cycles(20);
    store(make_ea(SEG_A, 50, 0, 0), random_data(), 16'hFFFF);
    cycles(20);
    for (int round = 0; round < 4; round++) begin
      reset_noise = (round != 1);
      @(negedge clk);
      rst_n = 1'b0;
      cycles(pick(4, 12));
      credit_hold = 0;
      generator = 0;
      command_queue.delete();
      invalidate_only(make_line(GSID_A, 50, 0));

      // requests waiting for the first cycle of ready
      load(make_ea(SEG_A, 50, 0, 0, 0));
      insert_segment(SEG_A, GSID_A, 0);
      load(make_ea(SEG_A, 50, 0, 0, 0));
      store(make_ea(SEG_A, 50, 0, 1), random_data(), 16'hFFFF);
      load(make_ea(SEG_A, 50, 0, 1, 0));
      rst_n = 1'b1;
      wait_out_of_reset();
      @(negedge clk);
      if (first_accept_edge != first_ready_edge)
        fail($sformatf("the request offered through the reset was taken in cycle %0d, ready rose in cycle %0d",
                       first_accept_edge, first_ready_edge));
      settle();
      reset_noise = 0;
      insert_segment(SEG_B, GSID_B, 0);
      insert_segment(SEG_C, GSID_S, 1);
      insert_segment(SEG_D, GSID_S, 1);
      settle();
      check_all_registers();

      // then traffic of every kind, cut by the next reset
      random_mix = 0;
      miss_ready_pct = 70;
      credit_delay_max = 12;
      beat_gap_pct = 30;
      beat_gap_max = 2;
      random_lines.delete();
      for (int tag = 0; tag < 10; tag++) random_lines.push_back(make_line(GSID_A, random_sets[tag % 3], tag));
      external_write_permille = 5;
      generator = 1;
      cycles(pick(150, 500));
      external_write_permille = 0;
    end
    generator = 0;
    command_queue.delete();
    @(negedge clk);
    rst_n = 1'b0;
    cycles(6);
    rst_n = 1'b1;
    wait_out_of_reset();
    settle();
    miss_ready_pct = 100;
    credit_delay_max = 4;
    beat_gap_pct = 0;

    // a core reset at each phase of a maintenance read and write (R6)
    for (int write = 0; write < 2; write++)
      for (int phase = 0; phase < 12; phase++) begin
        old_value = 32'h0000_1000 + 32'(phase + 32 * write);
        written = 32'hABC0_0000 + 32'(phase);
        mnt_write(REG_LOADS, old_value);
        if (phase == 0) begin
          @(negedge clk);
          rst_n = 1'b0;
          cycles(3);
        end
        mnt_start(write, REG_LOADS, written, 0);
        if (phase > 0) begin
          while (mnt_req !== 1'b1) @(negedge clk);
          if (phase <= 9) cycles(5 * (phase - 1));
          else if (phase == 10) while (!mnt_acked) @(negedge clk);
          else while (mnt_state != M_DROP) @(negedge clk);
          @(negedge clk);
          rst_n = 1'b0;
        end
        acked_before = mnt_acked;
        cycles(6);
        rst_n = 1'b1;
        mnt_finish(value, 6000);
        wait_out_of_reset();
        settle();
        mnt_read(REG_LOADS, readback, 0);
        if (!write) begin
          if (phase == 0 && value !== 32'd0) fail($sformatf("read during reset returned %h, expected 0", value));
          if (acked_before && value !== old_value)
            fail($sformatf("acknowledged read returned %h, expected %h from before the reset", value, old_value));
          if (value !== old_value && value !== 32'd0)
            fail($sformatf("read across a reset returned %h, expected %h or 0", value, old_value));
          if (readback !== 32'd0) fail($sformatf("LOADS is %h after a reset, expected 0", readback));
        end else begin
          if (phase == 0 && readback !== written)
            fail($sformatf("write requested during reset left %h, expected %h", readback, written));
          if (acked_before && readback !== 32'd0)
            fail($sformatf("write acknowledged before the reset left %h, expected 0", readback));
          if (readback !== written && readback !== 32'd0)
            fail($sformatf("write across a reset left %h, expected %h or 0", readback, written));
        end
      end
    mnt_write(REG_LOADS, 32'h0);
  endtask

  task automatic test_reset_mnt();
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] written;
    bit acked_before;
    bit held_abandoned;
    map_common_segments();
    load(make_ea(SEG_A, 60, 0));
    settle();

    // rst_mnt_n at each phase of a read and a write, the last phase holding mnt_req through the reset (R14)
    for (int write = 0; write < 2; write++)
      for (int phase = 0; phase < 12; phase++) begin
        old_value = 32'h0000_2000 + 32'(phase + 32 * write);
        written = 32'h5000_0000 + 32'(phase);
        mnt_write(REG_LOADS, old_value);
        mnt_start(write, REG_LOADS, written, 0, phase == 11);
        while (mnt_req !== 1'b1) @(negedge clk);
        if (phase < 8) begin
          repeat (phase) @(posedge clk_mnt);
        end else if (phase == 8) begin
          while (!mnt_acked) @(negedge clk);
        end else if (phase == 9) begin
          while (mnt_state != M_DROP) @(negedge clk);
        end else if (phase == 10) begin
          while (mnt_state != M_DROP) @(negedge clk);
          repeat (2) @(posedge clk_mnt);
        end else begin
          repeat (pick(0, 4)) @(posedge clk_mnt);
        end
        @(negedge clk);
        acked_before = mnt_acked && write;
        rst_mnt_n = 1'b0;

        // core traffic goes on while the maintenance domain is in reset
        repeat (4) @(posedge clk_mnt);
        @(negedge clk);
        for (int i = 0; i < 5; i++) load(make_ea(SEG_A, 60, 0, i % 4, i % 2));
        settle();
        repeat (2) @(posedge clk_mnt);
        @(negedge clk);
        rst_mnt_n = 1'b1;

        // the first access after the reset
        while (mnt_busy) @(negedge clk);
        held_abandoned = mnt_abandoned;
        mnt_read(REG_LOADS, value, 0);
        if (!write || phase == 11) begin
          if (value !== old_value + 5 && !(write && value === written + 5))
            fail($sformatf("LOADS is %h after a maintenance reset, expected %h", value, old_value + 5));
        end else if (acked_before) begin
          if (value !== written + 5)
            fail($sformatf("LOADS is %h after an acknowledged write and a maintenance reset, expected %h", value,
                           written + 5));
        end else if (value !== old_value + 5 && value !== written + 5) begin
          fail($sformatf("LOADS is %h after a write abandoned by a maintenance reset, expected %h or %h", value,
                         old_value + 5, written + 5));
        end
        if (phase == 11 && !held_abandoned) fail("the request held through the reset was acknowledged");
      end

    // a write held back by a core reset and abandoned by rst_mnt_n, the master putting a write of MODE on the pins
    // as it drops mnt_req, with the sweep ending at a different moment of the maintenance reset each time
    mnt_drop_payload = 1;
    mnt_drop_addr = REG_MODE;
    mnt_drop_wdata = 32'h2;
    for (int offset = 0; offset <= 144; offset += 4) begin
      written = 32'h6000_0000 + 32'(offset);
      @(negedge clk);
      rst_n = 1'b0;
      cycles(4);
      mnt_start(1, REG_LOADS, written, 0);
      while (mnt_req !== 1'b1) @(negedge clk);
      repeat (2) @(posedge clk_mnt);
      @(negedge clk);
      rst_n = 1'b1;
      cycles(offset);
      rst_mnt_n = 1'b0;
      repeat (4) @(posedge clk_mnt);
      @(negedge clk);
      rst_mnt_n = 1'b1;
      wait_out_of_reset();
      while (mnt_busy) @(negedge clk);
      mnt_read(REG_MODE, value, 0);
      if (value !== 32'h1)
        fail($sformatf("MODE is %h after a maintenance reset %0d cycles into the sweep, expected 1, never written",
                       value, offset));
      mnt_read(REG_LOADS, value, 0);
      if (value !== 32'h0 && value !== written)
        fail($sformatf("LOADS is %h after a write abandoned in the sweep, expected 0 or %h", value, written));
    end
    mnt_drop_payload = 0;
    mnt_write(REG_LOADS, 32'h0);
    check_all_registers();
  endtask

  task automatic test_random();
    map_common_segments();
    random_lines.delete();
    foreach (random_sets[s])
      for (int tag = 0; tag < 10; tag++) begin
        random_lines.push_back(make_line(GSID_A, random_sets[s], tag));
        random_lines.push_back(make_line(GSID_B, random_sets[s], tag));
        random_lines.push_back(make_line(GSID_S, random_sets[s], tag));
        random_lines.push_back(make_line(GSID_E, random_sets[s], tag));
      end
    random_mix = 1;
    miss_ready_pct = 70;
    refill_delay_min = 0;
    refill_delay_max = 20;
    late_read_pct = 50;
    beat_gap_pct = 30;
    beat_gap_max = 3;
    credit_delay_min = 0;
    credit_delay_max = 12;
    inv_offer_pct = 60;
    if (alloc_off_run) mnt_write(REG_MODE, 32'h3);

    for (int round = 0; round < 5; round++) begin
      external_write_permille = 4;
      invalidate_only_permille = 2;
      generator = 1;
      for (int step = 0; step < 6; step++) begin
        logic [31:0] value;
        cycles(pick(300, 500));
        mnt_read(8'(pick(0, 14)), value);
        if (alloc_off_run && step % 3 == 2) mnt_write(REG_MODE, {30'd0, ~mode_value[1], 1'b1});
        if (step == 4) begin
          credit_hold = 1;
          cycles(pick(20, 120));
          credit_hold = 0;
        end
      end
      generator = 0;
      external_write_permille = 0;
      invalidate_only_permille = 0;
      settle();
      check_all_registers();
      if (round % 2) mnt_write(REG_FAULT_STATUS, 32'h1);
    end
  endtask

  task automatic test_workload();
    real rate;
    real gbps;
    logic [31:0] stores_count;
    logic [31:0] hits_count;
    insert_segment(SEG_A, GSID_A, 0);
    settle();
    miss_ready_pct = 100;
    refill_delay_min = 6;
    refill_delay_max = 10;
    credit_delay_min = 1;
    credit_delay_max = 3;

    // warm up every line of the working set
    for (int set = 0; set < workload_sets; set++)
      for (int tag = 0; tag < workload_tags; tag++) load(make_ea(SEG_A, set, tag, set % 4, 0));
    settle();

    workload_watch = 1;
    generator = 2;
    cycles(200);
    window_active = 1;
    cycles(6000);
    window_active = 0;
    generator = 0;
    settle();
    workload_watch = 0;

    rate = 100.0 * real'(window_accepted) / real'(window_cycles - window_beats - window_store_hits);
    gbps = 8.0 * real'(window_loads) * 0.8 / real'(window_cycles);
    $display("workload window: %0d cycles, %0d accepted, %0d refill beats, %0d store hits, %0d loads answered",
             window_cycles, window_accepted, window_beats, window_store_hits, window_loads);
    $display("FIGURE access_rate_pct %0.2f", rate);
    $display("FIGURE load_gbps %0.3f", gbps);
    if (window_cycles < 5000) fail("the workload window is too short");

    // every workload store went to a resident line, so the block must have counted each as a hit
    mnt_read(REG_STORES, stores_count);
    mnt_read(REG_STORE_HITS, hits_count);
    if (hits_count !== stores_count)
      fail($sformatf("STORE_HITS is %0d for %0d stores to resident lines", hits_count, stores_count));
  endtask

  // Run

  initial begin
    logic [31:0] ignored;
    model = new(32);
    test_name = "basic";
    seed = 1;
    alloc_off_run = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("alloc_off=%d", alloc_off_run));
    void'($urandom(seed));

    cycle = 0;
    cycle_limit = 120000;
    error_count = 0;
    run_over = 0;
    core_reset_seen = 0;
    core_reset_edge = 0;
    core_release_edge = 0;
    core_in_reset = 1;
    core_quiet = 0;
    outputs_judged = 0;
    waiting_ready = 0;
    waiting_inv_ready = 0;
    first_ready_edge = 0;
    reset_noise = 0;
    noise_active = 0;
    miss_ready_pct = 100;
    refill_delay_min = 2;
    refill_delay_max = 6;
    beat_gap_pct = 0;
    beat_gap_max = 0;
    fixed_gap = -1;
    refill_hold = 0;
    hold_before_beat = 0;
    credit_delay_min = 1;
    credit_delay_max = 4;
    credit_hold = 0;
    external_write_permille = 0;
    invalidate_only_permille = 0;
    inv_offer_pct = 100;
    late_read_pct = 0;
    inv_offered = 0;
    credit_order = 0;
    refill_active = 0;
    refill_id = 0;
    refill_next_beat = 0;
    refill_gap = 0;
    driven_beat = 0;
    miss_hold_seen = 0;
    miss_hold_id = '0;
    miss_hold_addr = '0;
    for (int i = 0; i < 4; i++) begin
      miss_open[i] = 0;
      miss_served[i] = 0;
      miss_line[i] = '0;
      miss_due[i] = 0;
    end
    for (int i = 0; i < 16; i++) outstanding[i] = null;
    presented = '{op: OP_LOAD, addr: '0, wdata: '0, be: '0, prompt: 0, after_wait: 0};
    presenting_noise = 0;
    noise_driven = 0;
    waiting_first_accept = 0;
    first_accept_edge = 0;
    generator = 0;
    random_mix = 0;
    random_sets = '{3, 4, 100};
    config_value = '0;
    config_known = 0;
    fault_events = 0;
    reset_register_view();
    accepted_total = 0;
    responses_total = 0;
    loads_answered = 0;
    stores_answered = 0;
    faults_answered = 0;
    misses_total = 0;
    beats_total = 0;
    writes_total = 0;
    invalidations_total = 0;
    acks_total = 0;
    max_prompt_latency = 0;
    prompt_checked = 0;
    waits_checked = 0;
    window_active = 0;
    window_cycles = 0;
    window_accepted = 0;
    window_beats = 0;
    window_store_hits = 0;
    window_loads = 0;
    workload_miss_tag = 0;
    workload_sets = 64;
    workload_tags = 4;
    workload_watch = 0;
    mnt_state = M_IDLE;
    mcycle = 0;
    mnt_reset_seen = 0;
    mnt_reset_edge = 0;
    mnt_release_edge = 0;
    mnt_judged = 0;
    mnt_quiet = 0;
    mnt_ack_prev = 1'b0;
    mnt_cmd_valid = 0;
    mnt_cmd_write = 0;
    mnt_cmd_addr = '0;
    mnt_cmd_wdata = '0;
    mnt_cmd_check = 0;
    mnt_cmd_hold = 0;
    mnt_hold_after = 20;
    mnt_drop_payload = 0;
    mnt_drop_addr = '0;
    mnt_drop_wdata = '0;
    mnt_busy = 0;
    mnt_done = 0;
    mnt_abandoned = 0;
    mnt_overlap = 0;
    mnt_acked = 0;
    mnt_result = '0;
    mnt_deadline = 0;
    mnt_rdata_seen = '0;
    rdata_kept = '0;
    rdata_kept_valid = 0;
    ack_rise_time = 0.0;
    foreach (view_time[i]) view_time[i] = 0.0;

    // pins at rest, both domains in reset
    rst_n = 1'b0;
    rst_mnt_n = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;
    lsu_req_valid = 1'b0;
    lsu_req_op = '0;
    lsu_req_id = '0;
    lsu_req_addr = '0;
    lsu_req_wdata = '0;
    lsu_req_be = '0;
    l2_miss_ready = 1'b0;
    l2_fill_valid = 1'b0;
    l2_fill_id = '0;
    l2_fill_data = '0;
    l2_st_credit = 1'b0;
    l2_inv_valid = 1'b0;
    l2_inv_addr = '0;
    mnt_req = 1'b0;
    mnt_we = 1'b0;
    mnt_addr = '0;
    mnt_wdata = '0;

    #60;
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period_ns);
    @(negedge clk_mnt);
    rst_mnt_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_out_of_reset();
    read_config();

    case (test_name)
      "basic": test_basic();
      "store_chunk": test_store_chunk();
      "refill_race": test_refill_race();
      "ordering": test_ordering();
      "invalidate": test_invalidate();
      "segments": test_segments();
      "maint": test_maint();
      "reset_core": test_reset_core();
      "reset_mnt": test_reset_mnt();
      "random": test_random();
      "workload": test_workload();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    settle();
    check_all_registers();
    mnt_read(REG_PARITY_ERRORS, ignored, 0);
    if (ignored !== 32'(count_lo[CNT_PARITY]) && !count_unknown[CNT_PARITY])
      fail($sformatf("PARITY_ERRORS reads %0d, expected %0d", ignored, count_lo[CNT_PARITY]));
    finish_run();
  end

endmodule
