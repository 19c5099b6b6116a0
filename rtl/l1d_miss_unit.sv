// Miss unit: four miss entries, the refill buffer and the L2 miss port.
// A load that misses in S3 opens an entry with its line, its victim way and the load that waits for it.
// The request goes to the L2 once every older store to the line has had its credit back. Refill beats are
// taken from the pins straight into a four-entry buffer, indexed by chunk because the four beats of a
// refill arrive in order and never interleave, and each beat waits there for its array cycle.
module l1d_miss_unit (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         accept,

  // line in S3
  input  logic [67:0]  query_line,
  output logic [3:0]   match,
  output logic [3:0]   open,
  output logic         all_busy,

  // allocation from S3
  input  logic         alloc_valid,
  input  logic [7:0]   alloc_way_valid,
  input  logic [2:0]   alloc_plru_way,
  input  logic [3:0]   alloc_id,
  input  logic [1:0]   alloc_chunk,
  input  logic         alloc_dword,
  input  logic [7:0]   alloc_wait,
  input  logic         alloc_no_install,
  input  logic [3:0]   mark_no_install,
  input  logic [7:0]   store_free,

  // L2 miss and refill ports
  output logic         l2_miss_valid,
  input  logic         l2_miss_ready,
  output logic [1:0]   l2_miss_id,
  output logic [67:0]  l2_miss_addr,
  input  logic         l2_fill_valid,
  input  logic [1:0]   l2_fill_id,
  input  logic [127:0] l2_fill_data,

  // head beat of the refill buffer
  output logic         beat_pending,
  input  logic         beat_take,
  output logic [1:0]   beat_chunk,
  output logic [127:0] beat_data,
  output logic [6:0]   beat_set,
  output logic [7:0]   beat_way,
  output logic         beat_install,
  output logic [60:0]  beat_tag,
  output logic         beat_tag_parity,
  output logic         beat_answer,
  output logic [3:0]   beat_id,
  output logic         beat_dword,
  output logic [3:0]   close
);

  logic [67:0]  entry_line [4];
  logic         entry_tag_parity [4];
  logic [7:0]   entry_way [4];
  logic [3:0]   entry_load_id [4];
  logic [1:0]   entry_load_chunk [4];
  logic         entry_load_dword [4];
  logic [7:0]   entry_wait [4];
  logic [3:0]   entry_sent;
  logic [3:0]   entry_no_install;
  logic [3:0]   alloc_entry;
  logic [7:0]   reserved;
  logic [7:0]   invalid_ways;
  logic [7:0]   unreserved;
  logic [7:0]   victim;
  logic [3:0]   offer_ready;
  logic [3:0]   offer_entry;
  logic         offer_now;
  logic         offer_clk;
  logic [127:0] fill_data [4];
  logic [1:0]   fill_id [4];
  logic [1:0]   fill_write;
  logic [1:0]   fill_read;
  logic [2:0]   fill_count;
  logic         fill_accept;
  logic [1:0]   beat_entry;
  logic [1:0]   head_slot_next;

  function automatic logic [7:0] lowest_way(input logic [7:0] ways);
    return ways & (~ways + 8'd1);
  endfunction

  function automatic logic [3:0] lowest_entry(input logic [3:0] entries);
    return entries & (~entries + 4'd1);
  endfunction

  // Lookup of the line in S3
  always_comb begin
    reserved = '0;
    for (int entry = 0; entry < 4; entry++) begin
      match[entry] = open[entry] & (entry_line[entry] == query_line);
      if (open[entry] && entry_line[entry][6:0] == query_line[6:0]) begin
        reserved = reserved | entry_way[entry];
      end
    end
  end

  assign all_busy = &open;

  // Victim: an invalid way, else the pseudo-LRU way, never the victim of another open miss in the set.
  // When the pseudo-LRU way is taken by such a miss, the lowest free way is used.
  assign invalid_ways = ~alloc_way_valid & ~reserved;
  assign unreserved = ~reserved;

  always_comb begin
    if (invalid_ways != '0) begin
      victim = lowest_way(invalid_ways);
    end else if (!reserved[alloc_plru_way]) begin
      victim = 8'd1 << alloc_plru_way;
    end else begin
      victim = lowest_way(unreserved);
    end
  end

  assign alloc_entry = {4{alloc_valid}} & lowest_entry(~open);

  // Entry payload
  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    logic entry_clk;

    l1d_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (alloc_entry[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [67:0] line;
    logic        tag_parity;
    logic [7:0]  way;
    logic [3:0]  load_id;
    logic [1:0]  load_chunk;
    logic        load_dword;

    always_ff @(posedge entry_clk) begin
      line <= query_line;
      tag_parity <= ^query_line[67:7];
      way <= victim;
      load_id <= alloc_id;
      load_chunk <= alloc_chunk;
      load_dword <= alloc_dword;
    end

    assign entry_line[entry] = line;
    assign entry_tag_parity[entry] = tag_parity;
    assign entry_way[entry] = way;
    assign entry_load_id[entry] = load_id;
    assign entry_load_chunk[entry] = load_chunk;
    assign entry_load_dword[entry] = load_dword;
  end

  // Entry state
  always_ff @(posedge clk) begin
    if (rst) begin
      open <= '0;
      entry_sent <= '0;
      entry_no_install <= '0;
    end else begin
      for (int entry = 0; entry < 4; entry++) begin
        if (alloc_entry[entry]) begin
          open[entry] <= 1'b1;
          entry_sent[entry] <= 1'b0;
          entry_no_install[entry] <= alloc_no_install;
        end else begin
          if (close[entry]) begin
            open[entry] <= 1'b0;
          end
          if (offer_entry[entry]) begin
            entry_sent[entry] <= 1'b1;
          end
          if (mark_no_install[entry]) begin
            entry_no_install[entry] <= 1'b1;
          end
        end
      end
    end
  end

  // Older stores to the line
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 4; entry++) begin
      if (alloc_entry[entry]) begin
        entry_wait[entry] <= alloc_wait;
      end else begin
        entry_wait[entry] <= entry_wait[entry] & ~store_free;
      end
    end
  end

  // Miss port
  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      offer_ready[entry] = open[entry] & ~entry_sent[entry] & (entry_wait[entry] == '0);
    end
  end

  assign offer_now = accept & (~l2_miss_valid | l2_miss_ready) & (offer_ready != '0);
  assign offer_entry = {4{offer_now}} & lowest_entry(offer_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      l2_miss_valid <= 1'b0;
    end else if (offer_now) begin
      l2_miss_valid <= 1'b1;
    end else if (l2_miss_ready) begin
      l2_miss_valid <= 1'b0;
    end
  end

  l1d_clock_gate u_offer_gate (
    .clk         (clk),
    .enable      (offer_now),
    .test_enable (scan_en),
    .gated_clk   (offer_clk)
  );

  always_ff @(posedge offer_clk) begin
    l2_miss_id <= {offer_entry[3] | offer_entry[2], offer_entry[3] | offer_entry[1]};
    l2_miss_addr <= entry_line[{offer_entry[3] | offer_entry[2], offer_entry[3] | offer_entry[1]}];
  end

  // Refill buffer
  assign fill_accept = l2_fill_valid & accept;

  for (genvar slot = 0; slot < 4; slot++) begin : g_fill
    logic slot_clk;

    l1d_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (fill_accept & (fill_write == 2'(slot))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [127:0] data;
    logic [1:0]   id;

    always_ff @(posedge slot_clk) begin
      data <= l2_fill_data;
      id <= l2_fill_id;
    end

    assign fill_data[slot] = data;
    assign fill_id[slot] = id;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_write <= '0;
      fill_read <= '0;
      fill_count <= '0;
    end else begin
      if (fill_accept) begin
        fill_write <= fill_write + 2'd1;
      end
      if (beat_take) begin
        fill_read <= fill_read + 2'd1;
      end
      fill_count <= fill_count + 3'(fill_accept) - 3'(beat_take);
    end
  end

  // Head beat
  // The miss entry of the head beat is registered, because the beat's set and way drive the SRAM addresses
  // across the whole strip. A beat that arrives at an empty buffer becomes the head directly from the pins.
  assign head_slot_next = fill_read + 2'(beat_take);

  always_ff @(posedge clk) begin
    if (fill_accept && fill_write == head_slot_next) begin
      beat_entry <= l2_fill_id;
    end else begin
      beat_entry <= fill_id[head_slot_next];
    end
  end

  assign beat_pending = fill_count != '0;
  assign beat_chunk = fill_read;
  assign beat_data = fill_data[fill_read];
  assign beat_set = entry_line[beat_entry][6:0];
  assign beat_tag = entry_line[beat_entry][67:7];
  assign beat_tag_parity = entry_tag_parity[beat_entry];
  assign beat_way = entry_way[beat_entry];
  assign beat_install = ~entry_no_install[beat_entry];
  assign beat_answer = entry_load_chunk[beat_entry] == fill_read;
  assign beat_id = entry_load_id[beat_entry];
  assign beat_dword = entry_load_dword[beat_entry];
  assign close = {4{beat_take & (fill_read == 2'd3)}} & (4'd1 << beat_entry);

  // The buffer can't overflow: a beat waits behind at most three merge writes, which come from reads made
  // before it arrived, and meanwhile no new read is dispatched.
  a_fill_room: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(fill_accept && fill_count[2] && !beat_take));
  a_fill_open: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    fill_accept |-> open[l2_fill_id] & entry_sent[l2_fill_id]);

endmodule
