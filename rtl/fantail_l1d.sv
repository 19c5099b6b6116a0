// Top of the L1 data cache: port registers, request buffer, array arbitration and the S1 to S3 pipeline.
// Every accepted LSU request stays in a four-entry request buffer until it completes in S3, so the buffer
// serves as the skid buffer of the registered ready and as the replay buffer, and a replay only moves the
// dispatch pointer back to the oldest entry. Each cycle the arrays do one operation, chosen in the order merge
// write, refill beat, invalidation tag write, then the S1 lookup of a replayed request, an invalidation or a
// new request.
module fantail_l1d #(
  parameter int SEG_ENTRIES = 40
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clk_mnt,
  input  logic         rst_mnt_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         lsu_req_valid,
  output logic         lsu_req_ready,
  input  logic [1:0]   lsu_req_op,
  input  logic [3:0]   lsu_req_id,
  input  logic [63:0]  lsu_req_addr,
  input  logic [127:0] lsu_req_wdata,
  input  logic [15:0]  lsu_req_be,
  output logic         lsu_rsp_valid,
  output logic [3:0]   lsu_rsp_id,
  output logic [63:0]  lsu_rsp_data,
  output logic [1:0]   lsu_rsp_fault,

  output logic         l2_miss_valid,
  input  logic         l2_miss_ready,
  output logic [1:0]   l2_miss_id,
  output logic [67:0]  l2_miss_addr,
  input  logic         l2_fill_valid,
  input  logic [1:0]   l2_fill_id,
  input  logic [127:0] l2_fill_data,
  output logic         l2_st_valid,
  output logic [69:0]  l2_st_addr,
  output logic [127:0] l2_st_data,
  output logic [15:0]  l2_st_be,
  input  logic         l2_st_credit,
  input  logic         l2_inv_valid,
  output logic         l2_inv_ready,
  input  logic [67:0]  l2_inv_addr,
  output logic         l2_inv_ack,

  input  logic         mnt_req,
  input  logic         mnt_we,
  input  logic [7:0]   mnt_addr,
  input  logic [31:0]  mnt_wdata,
  output logic         mnt_ack,
  output logic [31:0]  mnt_rdata
);

  import l1d_pkg::OP_LOAD;
  import l1d_pkg::OP_STORE;
  import l1d_pkg::OP_SEG_INSERT;
  import l1d_pkg::OP_SEG_REMOVE;
  import l1d_pkg::KIND_LOAD;
  import l1d_pkg::KIND_STORE;
  import l1d_pkg::KIND_SEG_INSERT;
  import l1d_pkg::KIND_SEG_REMOVE;
  import l1d_pkg::KIND_INVALIDATE;
  import l1d_pkg::KIND_FILL;
  import l1d_pkg::FAULT_NONE;
  import l1d_pkg::FAULT_SEG_MISS;
  import l1d_pkg::REQUEST_ENTRIES;

  // The flow stitches the scan chains into the netlist.
  logic [7:0] unused_scan_in;

  assign scan_out = '0;
  assign unused_scan_in = scan_in;

  // Resets and tag sweep

  logic       reset_early;
  logic       rst;
  logic       rst_mnt;
  logic       sweep_active;
  logic [6:0] sweep_set;
  logic       core_up;

  l1d_reset_sync u_reset_sync_core (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst_out  (reset_early)
  );

  l1d_reset_sync u_reset_sync_mnt (
    .clk      (clk_mnt),
    .rst_n_in (rst_mnt_n),
    .rst_out  (rst_mnt)
  );

  // The core logic takes its reset one cycle after the ready outputs see it, so that no port is ready in a
  // cycle in which the logic behind it is already in reset. The other control outputs are held low from
  // the same edge as the ready outputs.
  always_ff @(posedge clk) begin
    rst <= reset_early;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_active <= 1'b1;
      sweep_set <= '0;
    end else if (sweep_active) begin
      sweep_set <= sweep_set + 7'd1;
      if (sweep_set == 7'd127) begin
        sweep_active <= 1'b0;
      end
    end
  end

  assign core_up = ~rst & ~sweep_active;

  // Declarations

  // request buffer
  logic [1:0]   request_op    [REQUEST_ENTRIES];
  logic [3:0]   request_id    [REQUEST_ENTRIES];
  logic [63:0]  request_addr  [REQUEST_ENTRIES];
  logic [127:0] request_wdata [REQUEST_ENTRIES];
  logic [15:0]  request_be    [REQUEST_ENTRIES];
  logic [1:0]   request_head;
  logic [1:0]   request_dispatch;
  logic [1:0]   request_tail;
  logic [2:0]   request_count;
  logic         segment_waiting;
  logic [1:0]   in_flight;
  logic [1:0]   replay_left;
  logic [2:0]   count_next;
  logic [1:0]   in_flight_next;
  logic [2:0]   waiting_next;
  logic         segment_waiting_next;
  logic [1:0]   replay_left_next;
  logic         replay_wait;
  logic [7:0]   replay_wait_store;
  logic [3:0]   replay_wait_miss;
  logic         ready_q;
  logic         accept;

  // S1
  logic [1:0]   s1_op;
  logic [3:0]   s1_id;
  logic [63:0]  s1_addr;
  logic [127:0] s1_wdata;
  logic [15:0]  s1_be;
  logic [35:0]  s1_segment;
  logic [46:0]  s1_insert;
  logic [8:0]   s1_index;
  logic [91:0]  request_s1 [REQUEST_ENTRIES];
  logic [91:0]  arriving_s1;
  logic [91:0]  dispatch_same;
  logic [91:0]  dispatch_following;
  logic [91:0]  dispatch_next;
  logic         s1_pending;
  logic         s1_lookup;
  logic         replaying;
  logic         replay_blocked;
  logic         drained;
  logic         array_free;
  logic         dispatch_request;
  logic         dispatch_invalidate;
  logic         dispatch_lsu;
  logic         segment_hit;
  logic [45:0]  segment_gsid;
  logic [1:0]   segment_fault;
  logic         segment_insert;
  logic         segment_remove;

  // arbitration
  logic         merge_pending;
  logic [8:0]   merge_chunk;
  logic [7:0]   merge_way;
  logic [127:0] merge_data;
  logic         merge_now;
  logic         merge_clk;
  logic         beat_now;
  logic         beat_write;
  logic         invalidate_write_now;
  logic         tag_write_now;
  logic [6:0]   tag_write_set;
  logic [7:0]   tag_write_way;
  logic [63:0]  tag_write_data;
  logic         tag_read;
  logic         data_read;
  logic [6:0]   array_set;
  logic [1:0]   array_chunk;
  logic [7:0]   data_write_way;
  logic [127:0] array_write_data;

  // S2
  logic         s2_valid;
  logic [2:0]   s2_kind;
  logic [3:0]   s2_id;
  logic [63:0]  s2_addr;
  logic [45:0]  s2_gsid;
  logic         s2_segment_hit;
  logic [1:0]   s2_segment_fault;
  logic [127:0] s2_wdata;
  logic [15:0]  s2_be;
  logic         s2_access;
  logic         s2_lookup;
  logic         s2_lsu;
  logic [69:0]  s2_chunk_addr;
  logic [15:0]  s2_load_mask;
  logic [7:0]   hit;
  logic [7:0]   way_valid;
  logic [7:0]   parity_error;
  logic [7:0]   store_overlap;
  logic [7:0]   store_line_match;
  logic         s3_store_overlap;
  logic         s3_store_line_match;
  logic         bypass_store;
  logic [7:0]   bypass_write;
  logic [15:0]  store_mask;
  logic         s2_load_enable;
  logic         s3_load_enable;
  logic         s2_clk;
  logic         s3_clk;
  logic [2:0]   s2_kind_next;
  logic [3:0]   s2_id_next;
  logic [63:0]  s2_addr_next;
  logic [45:0]  s2_gsid_next;
  logic [127:0] s2_wdata_next;

  // S3
  logic         s3_valid;
  logic [2:0]   s3_kind;
  logic [3:0]   s3_id;
  logic [63:0]  s3_addr;
  logic [45:0]  s3_gsid;
  logic         s3_segment_hit;
  logic [1:0]   s3_segment_fault;
  logic [127:0] s3_wdata;
  logic [15:0]  s3_be;
  logic         s3_tag_changed;
  logic [7:0]   s3_match;
  logic [7:0]   s3_parity_error;
  logic [7:0]   s3_hit;
  logic [7:0]   s3_way_valid;
  logic [7:0]   s3_overlap;
  logic [7:0]   s3_line_match;
  logic         s3_load;
  logic         s3_store;
  logic         s3_invalidate;
  logic         s3_fill;
  logic         s3_segment_op;
  logic [67:0]  s3_line;
  logic         s3_hit_any;
  logic [2:0]   s3_hit_way;
  logic         s3_tag_conflict;
  logic         load_replay;
  logic         store_replay;
  logic         replay_now;
  logic         load_hit_done;
  logic         load_allocate;
  logic         store_enter;
  logic         store_hit_enter;
  logic         access_fault;
  logic         invalidate_retry;
  logic         invalidate_done;
  logic         retire;
  logic [127:0] chain_west;
  logic [127:0] chain_east;
  logic [127:0] way_select;
  logic [127:0] chain [8];

  // invalidations
  typedef enum logic [1:0] {
    INVALIDATE_IDLE,
    INVALIDATE_PENDING,
    INVALIDATE_LOOKUP,
    INVALIDATE_WRITE
  } invalidate_state_t;

  invalidate_state_t invalidate_state;
  invalidate_state_t invalidate_state_next;
  logic [67:0]  invalidate_line;
  logic [6:0]   invalidate_set;
  logic [7:0]   invalidate_way;
  logic         invalidate_clk;
  logic         invalidate_ack_next;
  logic         inv_ready_q;
  logic         inv_ack_q;

  // store queue and miss unit
  logic         store_full;
  logic [7:0]   store_valid;
  logic [7:0]   store_tail;
  logic [7:0]   store_free;
  logic [7:0]   queue_overlap;
  logic [7:0]   queue_line_match;
  logic [3:0]   miss_match;
  logic [3:0]   miss_open;
  logic         miss_all_busy;
  logic [3:0]   miss_close;
  logic         store_wait;
  logic [1:0]   store_wait_miss;
  logic [3:0]   mark_no_install;
  logic         beat_pending;
  logic [1:0]   beat_chunk;
  logic [127:0] beat_data;
  logic [6:0]   beat_set;
  logic [7:0]   beat_way;
  logic         beat_install;
  logic [60:0]  beat_tag;
  logic         beat_tag_parity;
  logic         beat_answer;
  logic [3:0]   beat_id;
  logic         beat_dword;
  logic [2:0]   plru_victim;
  logic         allocate_disable;

  // response and events
  logic         rsp_valid_next;
  logic [1:0]   rsp_fault_next;
  logic [63:0]  rsp_data_next;
  logic         event_load;
  logic         event_load_miss;
  logic         event_store;
  logic         event_store_hit;
  logic         event_replay;
  logic         event_invalidate_hit;
  logic         event_parity_error;
  logic         fault_valid;
  logic [1:0]   fault_code;
  logic         fault_store;
  logic [3:0]   fault_id;
  logic [63:0]  fault_addr;
  logic         fault_now;
  logic         fault_clk;

  function automatic logic [2:0] way_index(input logic [7:0] one_hot);
    logic [2:0] index;
    index = '0;
    for (int way = 0; way < 8; way++) begin
      index = index | ({3{one_hot[way]}} & 3'(way));
    end
    return index;
  endfunction

  // Request buffer

  assign accept = lsu_req_valid & ready_q;

  for (genvar entry = 0; entry < REQUEST_ENTRIES; entry++) begin : g_request
    logic entry_clk;

    l1d_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (accept & (request_tail == 2'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [1:0]   op;
    logic [3:0]   id;
    logic [63:0]  addr;
    logic [127:0] wdata;
    logic [15:0]  be;

    always_ff @(posedge entry_clk) begin
      op <= lsu_req_op;
      id <= lsu_req_id;
      addr <= lsu_req_addr;
      wdata <= lsu_req_wdata;
      be <= lsu_req_be;
    end

    assign request_op[entry] = op;
    assign request_id[entry] = id;
    assign request_addr[entry] = addr;
    assign request_wdata[entry] = wdata;
    assign request_be[entry] = be;
    assign request_s1[entry] = {addr[63:28], wdata[46:0], addr[12:4]};
  end

  // Pointers
  // The request in S3 is always the oldest entry, so a replay moves the dispatch pointer back to the head.
  always_ff @(posedge clk) begin
    if (rst) begin
      request_head <= '0;
      request_dispatch <= '0;
      request_tail <= '0;
      request_count <= '0;
      in_flight <= '0;
      replay_left <= '0;
      segment_waiting <= 1'b0;
    end else begin
      if (accept) begin
        request_tail <= request_tail + 2'd1;
      end

      if (retire) begin
        request_head <= request_head + 2'd1;
      end

      if (replay_now) begin
        request_dispatch <= request_head;
      end else if (dispatch_lsu) begin
        request_dispatch <= request_dispatch + 2'd1;
      end

      request_count <= count_next;
      in_flight <= in_flight_next;
      replay_left <= replay_left_next;
      segment_waiting <= segment_waiting_next;
    end
  end

  // Wait of a replayed request
  // A request that replays for a queued store, a full queue or an open miss is not dispatched again until one
  // of the entries it waits for has gone. Meanwhile an invalidation may use the slot, which keeps a load
  // that waits for its miss from holding back the invalidation acknowledge for the whole refill.
  always_ff @(posedge clk) begin
    if (rst) begin
      replay_wait <= 1'b0;
    end else if (replay_now) begin
      replay_wait <= 1'b1;
    end else if (dispatch_lsu) begin
      replay_wait <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (replay_now) begin
      replay_wait_store <= '0;
      replay_wait_miss <= '0;
      if (s3_store) begin
        replay_wait_store <= {8{store_full}};
      end else begin
        replay_wait_store <= s3_overlap & store_valid;
        if (!s3_hit_any) begin
          replay_wait_miss <= miss_all_busy ? 4'hF : miss_match;
        end
      end
    end
  end

  assign replay_blocked = replay_wait & ((replay_wait_store | {4'h0, replay_wait_miss}) != '0)
                        & ((replay_wait_store & ~store_valid) == '0)
                        & ((replay_wait_miss & ~miss_open) == '0);

  // Ready
  // Ready is set for the next cycle only if at most one request will wait for dispatch, so that the request
  // taken while ready falls has a place. Two entries wait at most, besides the two in S2 and S3.
  assign count_next = request_count + 3'(accept) - 3'(retire);
  assign in_flight_next = replay_now ? 2'd0 : in_flight + 2'(dispatch_lsu) - 2'(retire);
  assign waiting_next = count_next - {1'b0, in_flight_next};
  assign segment_waiting_next = (segment_waiting & ~(dispatch_lsu & ~s1_lookup)) | (accept & lsu_req_op[1]);

  always_comb begin
    replay_left_next = replay_left;
    if (replay_now) begin
      replay_left_next = replay_left + 2'd1 + 2'(s2_valid & s2_lsu);
    end else if (dispatch_lsu && replaying) begin
      replay_left_next = replay_left - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ~reset_early & ~sweep_active & (waiting_next <= 3'd1) & (replay_left_next == 2'd0)
               & ~segment_waiting_next;
    end
  end

  assign lsu_req_ready = ready_q;

  a_request_room: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(accept && request_count[2] && !retire));
  a_replay_left: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    replay_left != 2'd3);

  // S1 register
  // The segment number, insert GSID and array index of the request at the dispatch pointer are kept in a
  // register as well, loaded with the next cycle's entry, so that the segment compares and the SRAM address
  // start at a flop rather than behind the buffer mux. The replay decision only picks among three candidates.
  assign arriving_s1 = {lsu_req_addr[63:28], lsu_req_wdata[46:0], lsu_req_addr[12:4]};

  always_comb begin
    dispatch_same = request_s1[request_dispatch];
    dispatch_following = request_s1[request_dispatch + 2'd1];
    if (accept && request_tail == request_dispatch) begin
      dispatch_same = arriving_s1;
    end
    if (accept && request_tail == request_dispatch + 2'd1) begin
      dispatch_following = arriving_s1;
    end

    if (replay_now) begin
      dispatch_next = request_s1[request_head];
    end else if (dispatch_lsu) begin
      dispatch_next = dispatch_following;
    end else begin
      dispatch_next = dispatch_same;
    end
  end

  always_ff @(posedge clk) begin
    s1_segment <= dispatch_next[91:56];
    s1_insert <= dispatch_next[55:9];
    s1_index <= dispatch_next[8:0];
  end

  // S1 lookup and dispatch

  assign s1_op = request_op[request_dispatch];
  assign s1_id = request_id[request_dispatch];
  assign s1_addr = request_addr[request_dispatch];
  assign s1_wdata = request_wdata[request_dispatch];
  assign s1_be = request_be[request_dispatch];

  assign s1_pending = request_count != {1'b0, in_flight};
  assign s1_lookup = (s1_op == OP_LOAD) | (s1_op == OP_STORE);
  assign replaying = replay_left != '0;

  assign drained = ~s2_access & ~(s3_valid & (s3_load | s3_store));

  assign array_free = core_up & ~merge_pending & ~beat_pending & (invalidate_state != INVALIDATE_WRITE);

  // Replayed requests first, then an invalidation, then new requests
  always_comb begin
    dispatch_request = 1'b0;
    dispatch_invalidate = 1'b0;
    if (array_free) begin
      if (replaying && !replay_blocked) begin
        dispatch_request = s1_pending;
      end else if (invalidate_state == INVALIDATE_PENDING) begin
        dispatch_invalidate = 1'b1;
      end else if (!replaying) begin
        dispatch_request = s1_pending & (s1_lookup | drained);
      end
    end
  end

  assign dispatch_lsu = dispatch_request & ~replay_now;

  // A segment operation is dispatched only with no load or store in S3, so no replay can cancel it.
  assign segment_insert = dispatch_request & (s1_op == OP_SEG_INSERT);
  assign segment_remove = dispatch_request & (s1_op == OP_SEG_REMOVE);

  l1d_segment_buffer #(
    .SEG_ENTRIES (SEG_ENTRIES)
  ) u_segment_buffer (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .lookup_segment (s1_segment),
    .lookup_hit     (segment_hit),
    .lookup_gsid    (segment_gsid),
    .insert_valid   (segment_insert),
    .remove_valid   (segment_remove),
    .insert_gsid    (s1_insert[45:0]),
    .insert_shared  (s1_insert[46]),
    .update_fault   (segment_fault)
  );

  // Array arbitration

  assign merge_now = merge_pending;
  assign beat_now = beat_pending & ~merge_pending;
  assign beat_write = beat_now & beat_install;
  assign invalidate_write_now = (invalidate_state == INVALIDATE_WRITE) & ~merge_pending & ~beat_pending;

  // Tag writes

  always_comb begin
    tag_write_now = 1'b0;
    tag_write_set = beat_set;
    tag_write_way = '0;
    tag_write_data = '0;
    if (sweep_active) begin
      tag_write_set = sweep_set;
      tag_write_way = '1;
    end else if (beat_write && (beat_chunk == 2'd0)) begin
      tag_write_now = 1'b1;
      tag_write_way = beat_way;
    end else if (beat_write && (beat_chunk == 2'd3)) begin
      tag_write_now = 1'b1;
      tag_write_way = beat_way;
      tag_write_data = {~beat_tag_parity, 1'b0, 1'b1, beat_tag};
    end else if (invalidate_write_now) begin
      tag_write_now = 1'b1;
      tag_write_set = invalidate_set;
      tag_write_way = invalidate_way;
    end
  end

  assign tag_read = (dispatch_request & s1_lookup) | dispatch_invalidate;
  assign data_read = dispatch_request & s1_lookup;

  always_comb begin
    array_set = s1_index[8:2];
    array_chunk = s1_index[1:0];
    data_write_way = '0;
    array_write_data = beat_data;
    if (dispatch_invalidate) begin
      array_set = invalidate_line[6:0];
    end
    if (merge_now) begin
      array_set = merge_chunk[8:2];
      array_chunk = merge_chunk[1:0];
      data_write_way = merge_way;
      array_write_data = merge_data;
    end else if (beat_now) begin
      array_set = beat_set;
      array_chunk = beat_chunk;
      data_write_way = {8{beat_install}} & beat_way;
    end else if (tag_write_now || sweep_active) begin
      array_set = tag_write_set;
    end
  end

  // Arrays

  l1d_tag_array u_tag_array (
    .clk          (clk),
    .scan_en      (scan_en),
    .read         (tag_read),
    .write_way    (tag_write_way),
    .addr         (array_set),
    .write_data   (tag_write_data),
    .lookup_valid (s2_lookup),
    .lookup_tag   ({s2_gsid, s2_addr[27:13]}),
    .hit          (hit),
    .way_valid    (way_valid),
    .parity_error (parity_error)
  );

  assign chain[0] = '0;
  assign chain[7] = '0;

  l1d_data_way u_way_0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read         (data_read),
    .write        (data_write_way[0]),
    .odd          (array_chunk[0]),
    .addr         ({array_set, array_chunk[1]}),
    .write_data   (array_write_data),
    .read_odd     (s2_addr[4]),
    .capture      (s2_access),
    .store_data   (s2_wdata),
    .store_mask   (store_mask),
    .bypass_store (bypass_store),
    .bypass_write (bypass_write[0]),
    .hit          (hit[0]),
    .tag_error    (s3_parity_error[0]),
    .chain_in     (chain[0]),
    .chain_out    (chain[1])
  );

  l1d_data_way u_way_1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read         (data_read),
    .write        (data_write_way[1]),
    .odd          (array_chunk[0]),
    .addr         ({array_set, array_chunk[1]}),
    .write_data   (array_write_data),
    .read_odd     (s2_addr[4]),
    .capture      (s2_access),
    .store_data   (s2_wdata),
    .store_mask   (store_mask),
    .bypass_store (bypass_store),
    .bypass_write (bypass_write[1]),
    .hit          (hit[1]),
    .tag_error    (s3_parity_error[1]),
    .chain_in     (chain[1]),
    .chain_out    (chain[2])
  );

  l1d_data_way u_way_2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read         (data_read),
    .write        (data_write_way[2]),
    .odd          (array_chunk[0]),
    .addr         ({array_set, array_chunk[1]}),
    .write_data   (array_write_data),
    .read_odd     (s2_addr[4]),
    .capture      (s2_access),
    .store_data   (s2_wdata),
    .store_mask   (store_mask),
    .bypass_store (bypass_store),
    .bypass_write (bypass_write[2]),
    .hit          (hit[2]),
    .tag_error    (s3_parity_error[2]),
    .chain_in     (chain[2]),
    .chain_out    (chain[3])
  );

  l1d_data_way u_way_3 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read         (data_read),
    .write        (data_write_way[3]),
    .odd          (array_chunk[0]),
    .addr         ({array_set, array_chunk[1]}),
    .write_data   (array_write_data),
    .read_odd     (s2_addr[4]),
    .capture      (s2_access),
    .store_data   (s2_wdata),
    .store_mask   (store_mask),
    .bypass_store (bypass_store),
    .bypass_write (bypass_write[3]),
    .hit          (hit[3]),
    .tag_error    (s3_parity_error[3]),
    .chain_in     (chain[3]),
    .chain_out    (chain_west)
  );

  // The east half of the chain runs from way 7 inwards to meet the west half at the spine.
  l1d_data_way u_way_4 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read         (data_read),
    .write        (data_write_way[4]),
    .odd          (array_chunk[0]),
    .addr         ({array_set, array_chunk[1]}),
    .write_data   (array_write_data),
    .read_odd     (s2_addr[4]),
    .capture      (s2_access),
    .store_data   (s2_wdata),
    .store_mask   (store_mask),
    .bypass_store (bypass_store),
    .bypass_write (bypass_write[4]),
    .hit          (hit[4]),
    .tag_error    (s3_parity_error[4]),
    .chain_in     (chain[4]),
    .chain_out    (chain_east)
  );

  l1d_data_way u_way_5 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read         (data_read),
    .write        (data_write_way[5]),
    .odd          (array_chunk[0]),
    .addr         ({array_set, array_chunk[1]}),
    .write_data   (array_write_data),
    .read_odd     (s2_addr[4]),
    .capture      (s2_access),
    .store_data   (s2_wdata),
    .store_mask   (store_mask),
    .bypass_store (bypass_store),
    .bypass_write (bypass_write[5]),
    .hit          (hit[5]),
    .tag_error    (s3_parity_error[5]),
    .chain_in     (chain[5]),
    .chain_out    (chain[4])
  );

  l1d_data_way u_way_6 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read         (data_read),
    .write        (data_write_way[6]),
    .odd          (array_chunk[0]),
    .addr         ({array_set, array_chunk[1]}),
    .write_data   (array_write_data),
    .read_odd     (s2_addr[4]),
    .capture      (s2_access),
    .store_data   (s2_wdata),
    .store_mask   (store_mask),
    .bypass_store (bypass_store),
    .bypass_write (bypass_write[6]),
    .hit          (hit[6]),
    .tag_error    (s3_parity_error[6]),
    .chain_in     (chain[6]),
    .chain_out    (chain[5])
  );

  l1d_data_way u_way_7 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read         (data_read),
    .write        (data_write_way[7]),
    .odd          (array_chunk[0]),
    .addr         ({array_set, array_chunk[1]}),
    .write_data   (array_write_data),
    .read_odd     (s2_addr[4]),
    .capture      (s2_access),
    .store_data   (s2_wdata),
    .store_mask   (store_mask),
    .bypass_store (bypass_store),
    .bypass_write (bypass_write[7]),
    .hit          (hit[7]),
    .tag_error    (s3_parity_error[7]),
    .chain_in     (chain[7]),
    .chain_out    (chain[6])
  );

  assign way_select = chain_west | chain_east;

  // S2 register

  assign s2_load_enable = dispatch_request | dispatch_invalidate | (beat_now & beat_answer);

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= dispatch_lsu | dispatch_invalidate | (beat_now & beat_answer);
    end
  end

  // A refill beat brings the answer of its waiting load, and an invalidation brings its line in the
  // address and GSID fields.
  always_comb begin
    s2_kind_next = {1'b0, s1_op};
    s2_id_next = s1_id;
    s2_addr_next = s1_addr;
    s2_gsid_next = segment_gsid;
    s2_wdata_next = s1_wdata;
    if (beat_now) begin
      s2_kind_next = KIND_FILL;
      s2_id_next = beat_id;
      s2_addr_next = {60'd0, beat_dword, 3'd0};
      s2_wdata_next = beat_data;
    end else if (dispatch_invalidate) begin
      s2_kind_next = KIND_INVALIDATE;
      s2_addr_next = {36'd0, invalidate_line[21:0], 6'd0};
      s2_gsid_next = invalidate_line[67:22];
    end
  end

  l1d_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s2_load_enable),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_kind <= s2_kind_next;
    s2_id <= s2_id_next;
    s2_addr <= s2_addr_next;
    s2_gsid <= s2_gsid_next;
    s2_segment_hit <= segment_hit | dispatch_invalidate;
    s2_segment_fault <= segment_fault;
    s2_wdata <= s2_wdata_next;
    s2_be <= s1_be;
  end

  // S2 compare and merge

  assign s2_lsu = ~s2_kind[2];
  assign s2_access = s2_valid & (s2_kind == KIND_LOAD | s2_kind == KIND_STORE);
  assign s2_lookup = (s2_access & s2_segment_hit) | (s2_valid & (s2_kind == KIND_INVALIDATE));
  assign store_mask = (s2_kind == KIND_STORE) ? s2_be : 16'h0000;

  // Chunk newer than the SRAM
  assign bypass_store = s3_valid & s3_store & s3_segment_hit & (s3_addr[12:4] == s2_addr[12:4]);

  always_comb begin
    for (int way = 0; way < 8; way++) begin
      bypass_write[way] = merge_now & merge_way[way] & (merge_chunk == s2_addr[12:4]);
    end
  end

  // Queued stores and the store in S3
  assign s2_chunk_addr = {s2_gsid, s2_addr[27:4]};
  assign s2_load_mask = s2_addr[3] ? 16'hFF00 : 16'h00FF;
  assign s3_store_line_match = s3_valid & s3_store & s3_segment_hit
                             & ({s3_gsid, s3_addr[27:6]} == s2_chunk_addr[69:2]);
  assign s3_store_overlap = s3_store_line_match & (s3_addr[5:4] == s2_addr[5:4]) & ((s3_be & s2_load_mask) != '0);
  assign store_overlap = queue_overlap | ({8{s3_store_overlap}} & store_tail);
  assign store_line_match = queue_line_match | ({8{s3_store_line_match}} & store_tail);

  // S3 register

  assign s3_load_enable = s2_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid & ~(s2_lsu & replay_now);
    end
  end

  l1d_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s3_load_enable),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_kind <= s2_kind;
    s3_id <= s2_id;
    s3_addr <= s2_addr;
    s3_gsid <= s2_gsid;
    s3_segment_hit <= s2_segment_hit;
    s3_segment_fault <= s2_segment_fault;
    s3_wdata <= s2_wdata;
    s3_be <= s2_be;
    s3_tag_changed <= tag_write_now & (tag_write_set == s2_addr[12:6]);
    s3_match <= hit;
    s3_parity_error <= parity_error;
    s3_way_valid <= way_valid;
    s3_overlap <= store_overlap;
    s3_line_match <= store_line_match;
  end

  // S3 completion

  assign s3_load = s3_kind == KIND_LOAD;
  assign s3_store = s3_kind == KIND_STORE;
  assign s3_invalidate = s3_kind == KIND_INVALIDATE;
  assign s3_fill = s3_kind == KIND_FILL;
  assign s3_segment_op = (s3_kind == KIND_SEG_INSERT) | (s3_kind == KIND_SEG_REMOVE);
  assign s3_line = {s3_gsid, s3_addr[27:6]};
  // A way that matched with bad parity is no hit.
  assign s3_hit = s3_match & ~s3_parity_error;
  assign s3_hit_any = |s3_hit;
  assign s3_hit_way = way_index(s3_hit);
  assign s3_tag_conflict = s3_tag_changed | (tag_write_now & (tag_write_set == s3_addr[12:6]));

  // Replay causes
  assign load_replay = s3_tag_conflict | ((s3_overlap & store_valid) != '0)
                     | (~s3_hit_any & ((miss_match != '0) | miss_all_busy));
  assign store_replay = s3_tag_conflict | store_full;
  assign replay_now = s3_valid & s3_segment_hit & ((s3_load & load_replay) | (s3_store & store_replay));

  // Outcomes
  assign access_fault = s3_valid & (s3_load | s3_store) & ~s3_segment_hit;
  assign load_hit_done = s3_valid & s3_load & s3_segment_hit & ~load_replay & s3_hit_any;
  assign load_allocate = s3_valid & s3_load & s3_segment_hit & ~load_replay & ~s3_hit_any;
  assign store_enter = s3_valid & s3_store & s3_segment_hit & ~store_replay;
  assign store_hit_enter = store_enter & s3_hit_any;
  assign invalidate_retry = s3_valid & s3_invalidate & s3_tag_conflict;
  assign invalidate_done = s3_valid & s3_invalidate & ~s3_tag_conflict;
  assign retire = s3_valid & ((s3_load | s3_store) & ~replay_now | s3_segment_op);

  // Merge write of a store hit, in the next array cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      merge_pending <= 1'b0;
    end else begin
      merge_pending <= store_hit_enter;
    end
  end

  l1d_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (store_hit_enter),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_chunk <= s3_addr[12:4];
    merge_way <= s3_hit;
    merge_data <= way_select;
  end

  // Response
  // The data select uses only the registered kind and hit vector, not the replay decision, because the data
  // of a cycle without a response carries no meaning.
  assign rsp_valid_next = access_fault | load_hit_done | store_enter | (s3_valid & (s3_segment_op | s3_fill));
  assign rsp_fault_next = access_fault ? FAULT_SEG_MISS : ({2{s3_segment_op}} & s3_segment_fault);

  always_comb begin
    if (s3_fill) begin
      rsp_data_next = s3_addr[3] ? s3_wdata[127:64] : s3_wdata[63:0];
    end else if (s3_load && s3_hit_any) begin
      rsp_data_next = s3_addr[3] ? way_select[127:64] : way_select[63:0];
    end else begin
      rsp_data_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lsu_rsp_valid <= 1'b0;
    end else begin
      lsu_rsp_valid <= rsp_valid_next & ~reset_early;
    end
  end

  always_ff @(posedge clk) begin
    lsu_rsp_id <= s3_id;
    lsu_rsp_fault <= rsp_fault_next;
    lsu_rsp_data <= rsp_data_next;
  end

  // Invalidations
  // The tag write clears the way found by the lookup even if a refill has taken that way since. That only
  // evicts a clean line, because every store has gone through to the L2.

  always_comb begin
    invalidate_state_next = invalidate_state;
    invalidate_ack_next = 1'b0;
    case (invalidate_state)
      INVALIDATE_IDLE: begin
        if (l2_inv_valid && inv_ready_q) begin
          invalidate_state_next = INVALIDATE_PENDING;
        end
      end
      INVALIDATE_PENDING: begin
        if (dispatch_invalidate) begin
          invalidate_state_next = INVALIDATE_LOOKUP;
        end
      end
      INVALIDATE_LOOKUP: begin
        if (invalidate_retry) begin
          invalidate_state_next = INVALIDATE_PENDING;
        end else if (invalidate_done && s3_hit_any) begin
          invalidate_state_next = INVALIDATE_WRITE;
        end else if (invalidate_done) begin
          invalidate_state_next = INVALIDATE_IDLE;
          invalidate_ack_next = 1'b1;
        end
      end
      default: begin
        if (invalidate_write_now) begin
          invalidate_state_next = INVALIDATE_IDLE;
          invalidate_ack_next = 1'b1;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      invalidate_state <= INVALIDATE_IDLE;
      inv_ready_q <= 1'b0;
      inv_ack_q <= 1'b0;
    end else begin
      invalidate_state <= invalidate_state_next;
      inv_ready_q <= ~reset_early & ~sweep_active & (invalidate_state_next == INVALIDATE_IDLE);
      inv_ack_q <= invalidate_ack_next & ~reset_early;
    end
  end

  l1d_clock_gate u_invalidate_gate (
    .clk         (clk),
    .enable      (l2_inv_valid & inv_ready_q),
    .test_enable (scan_en),
    .gated_clk   (invalidate_clk)
  );

  always_ff @(posedge invalidate_clk) begin
    invalidate_line <= l2_inv_addr;
  end

  always_ff @(posedge clk) begin
    if (invalidate_done) begin
      invalidate_way <= s3_hit;
    end
  end

  assign invalidate_set = invalidate_line[6:0];
  assign l2_inv_ready = inv_ready_q;
  assign l2_inv_ack = inv_ack_q;

  // Store queue, miss unit and pseudo-LRU

  // A store that finds an open miss on its line waits for the last beat of that refill, unless the beat is
  // being written in this very cycle, because its close pulse would then be missed.
  assign store_wait = (miss_match & ~miss_close) != '0;
  assign store_wait_miss = {miss_match[3] | miss_match[2], miss_match[3] | miss_match[1]};
  assign mark_no_install = {4{store_enter | invalidate_done}} & miss_match;

  // The queue and the miss unit take the early reset, so that their L2 outputs fall with the ready outputs.
  l1d_store_queue u_store_queue (
    .clk             (clk),
    .rst             (reset_early),
    .scan_en         (scan_en),
    .accept          (core_up),
    .enter_valid     (store_enter),
    .enter_addr      ({s3_gsid, s3_addr[27:4]}),
    .enter_data      (s3_wdata),
    .enter_mask      (s3_be),
    .enter_wait      (store_wait),
    .enter_wait_miss (store_wait_miss),
    .full            (store_full),
    .entry_valid     (store_valid),
    .tail_entry      (store_tail),
    .free            (store_free),
    .compare_addr    (s2_chunk_addr),
    .compare_mask    (s2_load_mask),
    .overlap         (queue_overlap),
    .line_match      (queue_line_match),
    .miss_close      (miss_close),
    .l2_st_valid     (l2_st_valid),
    .l2_st_addr      (l2_st_addr),
    .l2_st_data      (l2_st_data),
    .l2_st_be        (l2_st_be),
    .l2_st_credit    (l2_st_credit)
  );

  l1d_miss_unit u_miss_unit (
    .clk              (clk),
    .rst              (reset_early),
    .scan_en          (scan_en),
    .accept           (core_up),
    .query_line       (s3_line),
    .match            (miss_match),
    .open             (miss_open),
    .all_busy         (miss_all_busy),
    .alloc_valid      (load_allocate),
    .alloc_way_valid  (s3_way_valid),
    .alloc_plru_way   (plru_victim),
    .alloc_id         (s3_id),
    .alloc_chunk      (s3_addr[5:4]),
    .alloc_dword      (s3_addr[3]),
    .alloc_wait       (s3_line_match & store_valid & ~store_free),
    .alloc_no_install (allocate_disable),
    .mark_no_install  (mark_no_install),
    .store_free       (store_free),
    .l2_miss_valid    (l2_miss_valid),
    .l2_miss_ready    (l2_miss_ready),
    .l2_miss_id       (l2_miss_id),
    .l2_miss_addr     (l2_miss_addr),
    .l2_fill_valid    (l2_fill_valid),
    .l2_fill_id       (l2_fill_id),
    .l2_fill_data     (l2_fill_data),
    .beat_pending     (beat_pending),
    .beat_take       (beat_now),
    .beat_chunk       (beat_chunk),
    .beat_data        (beat_data),
    .beat_set         (beat_set),
    .beat_way         (beat_way),
    .beat_install     (beat_install),
    .beat_tag         (beat_tag),
    .beat_tag_parity  (beat_tag_parity),
    .beat_answer      (beat_answer),
    .beat_id          (beat_id),
    .beat_dword       (beat_dword),
    .close            (miss_close)
  );

  l1d_plru u_plru (
    .clk         (clk),
    .read_set    (s3_addr[12:6]),
    .victim      (plru_victim),
    .hit_valid   (load_hit_done | store_hit_enter),
    .hit_set     (s3_addr[12:6]),
    .hit_way     (s3_hit_way),
    .fill_valid  (beat_write & (beat_chunk == 2'd3)),
    .fill_set    (beat_set),
    .fill_way    (way_index(beat_way)),
    .clear_valid (sweep_active),
    .clear_set   (sweep_set)
  );

  // Maintenance

  // Events and the fault are registered here, so the counters in the bands get a whole cycle.
  assign fault_now = access_fault | (s3_valid & s3_segment_op & (s3_segment_fault != FAULT_NONE));

  always_ff @(posedge clk) begin
    if (rst) begin
      event_load <= 1'b0;
      event_load_miss <= 1'b0;
      event_store <= 1'b0;
      event_store_hit <= 1'b0;
      event_replay <= 1'b0;
      event_invalidate_hit <= 1'b0;
      event_parity_error <= 1'b0;
      fault_valid <= 1'b0;
    end else begin
      event_load <= load_hit_done | (s3_valid & s3_fill);
      event_load_miss <= load_allocate;
      event_store <= store_enter;
      event_store_hit <= store_hit_enter;
      event_replay <= replay_now;
      event_invalidate_hit <= invalidate_done & s3_hit_any;
      event_parity_error <= s3_valid & (s3_parity_error != '0);
      fault_valid <= fault_now;
    end
  end

  l1d_clock_gate u_fault_gate (
    .clk         (clk),
    .enable      (fault_now),
    .test_enable (scan_en),
    .gated_clk   (fault_clk)
  );

  always_ff @(posedge fault_clk) begin
    fault_code <= rsp_fault_next;
    fault_store <= s3_store;
    fault_id <= s3_id;
    fault_addr <= s3_addr;
  end

  l1d_maint u_maint (
    .clk_mnt               (clk_mnt),
    .rst_mnt               (rst_mnt),
    .clk                   (clk),
    .rst                   (rst),
    .core_ready            (core_up),
    .scan_en               (scan_en),
    .mnt_req               (mnt_req),
    .mnt_we                (mnt_we),
    .mnt_addr              (mnt_addr),
    .mnt_wdata             (mnt_wdata),
    .mnt_ack               (mnt_ack),
    .mnt_rdata             (mnt_rdata),
    .seg_entries           (8'(SEG_ENTRIES)),
    .event_load            (event_load),
    .event_load_miss       (event_load_miss),
    .event_store           (event_store),
    .event_store_hit       (event_store_hit),
    .event_replay          (event_replay),
    .event_invalidate_hit  (event_invalidate_hit),
    .event_parity_error    (event_parity_error),
    .fault_valid           (fault_valid),
    .fault_code            (fault_code),
    .fault_store           (fault_store),
    .fault_id              (fault_id),
    .fault_addr            (fault_addr),
    .mode_allocate_disable (allocate_disable)
  );

endmodule
