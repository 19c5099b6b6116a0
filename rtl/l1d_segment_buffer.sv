// The segment buffer maps the segment number of an EA to its GSID.
// Every valid entry is compared with lookup_segment in S1, and the GSID of the one that hits is picked
// by an AND-OR select. An insert faults a resident segment number, or a GSID that another entry maps
// unless both are shared; otherwise it fills the lowest free entry, or the round-robin victim when the
// buffer is full. A remove clears the entry that lookup_segment hits.
module l1d_segment_buffer #(
  parameter int SEG_ENTRIES = 32
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [35:0] lookup_segment,
  output logic        lookup_hit,
  output logic [45:0] lookup_gsid,
  input  logic        insert_valid,
  input  logic        remove_valid,
  input  logic [45:0] insert_gsid,
  input  logic        insert_shared,
  output logic [1:0]  update_fault
);

  import l1d_pkg::SEGMENT_WIDTH;
  import l1d_pkg::GSID_WIDTH;
  import l1d_pkg::FAULT_NONE;
  import l1d_pkg::FAULT_SEG_MISS;
  import l1d_pkg::FAULT_SEG_DUPLICATE;
  import l1d_pkg::FAULT_GSID_CONFLICT;

  localparam int POINTER_WIDTH = $clog2(SEG_ENTRIES);

  logic [SEG_ENTRIES-1:0]   entry_valid;
  logic [SEGMENT_WIDTH-1:0] entry_segment [SEG_ENTRIES];
  logic [GSID_WIDTH-1:0]    entry_gsid [SEG_ENTRIES];
  logic                     entry_shared [SEG_ENTRIES];

  logic [SEG_ENTRIES-1:0] segment_match;
  logic [SEG_ENTRIES-1:0] gsid_conflict;
  logic [GSID_WIDTH-1:0][SEG_ENTRIES-1:0] gsid_column;

  logic                     conflict;
  logic                     insert_write;
  logic [SEG_ENTRIES-1:0]   free_entries;
  logic [SEG_ENTRIES-1:0]   lowest_free;
  logic [SEG_ENTRIES-1:0]   round_robin_entry;
  logic [SEG_ENTRIES-1:0]   write_entry;
  logic [SEG_ENTRIES-1:0]   remove_entry;
  logic [POINTER_WIDTH-1:0] round_robin;

  // Compare every entry
  always_comb begin
    for (int entry = 0; entry < SEG_ENTRIES; entry++) begin
      segment_match[entry] = entry_valid[entry] & (entry_segment[entry] == lookup_segment);
      gsid_conflict[entry] = entry_valid[entry] & (entry_gsid[entry] == insert_gsid)
                           & ~(entry_shared[entry] & insert_shared);
    end
  end

  assign lookup_hit = |segment_match;
  assign conflict = |gsid_conflict;

  // GSID select
  // Each GSID bit is the OR of that bit masked by the match of its entry. The matches are one-hot,
  // so synthesis gets a flat AND-OR per bit rather than a priority chain.
  always_comb begin
    for (int bit_index = 0; bit_index < GSID_WIDTH; bit_index++) begin
      for (int entry = 0; entry < SEG_ENTRIES; entry++) begin
        gsid_column[bit_index][entry] = segment_match[entry] & entry_gsid[entry][bit_index];
      end
    end
  end

  always_comb begin
    for (int bit_index = 0; bit_index < GSID_WIDTH; bit_index++) begin
      lookup_gsid[bit_index] = |gsid_column[bit_index];
    end
  end

  // Update result
  always_comb begin
    update_fault = FAULT_NONE;
    if (insert_valid) begin
      if (lookup_hit) begin
        update_fault = FAULT_SEG_DUPLICATE;
      end else if (conflict) begin
        update_fault = FAULT_GSID_CONFLICT;
      end
    end else if (remove_valid && !lookup_hit) begin
      update_fault = FAULT_SEG_MISS;
    end
  end

  // Entry to write
  assign free_entries = ~entry_valid;
  assign lowest_free = free_entries & (~free_entries + 1'b1);

  always_comb begin
    round_robin_entry = '0;
    round_robin_entry[round_robin] = 1'b1;
  end

  assign insert_write = insert_valid & ~lookup_hit & ~conflict;
  assign write_entry = {SEG_ENTRIES{insert_write}} & ((|free_entries) ? lowest_free : round_robin_entry);
  assign remove_entry = {SEG_ENTRIES{remove_valid}} & segment_match;

  // Valid bits and round-robin pointer
  // The valid bits stay on the ungated clock because reset and remove clear them without a write.
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      round_robin <= '0;
    end else begin
      entry_valid <= (entry_valid & ~remove_entry) | write_entry;
      if (insert_write && !(|free_entries)) begin
        round_robin <= (round_robin == POINTER_WIDTH'(SEG_ENTRIES - 1)) ? '0 : round_robin + 1'b1;
      end
    end
  end

  // Entry payload
  for (genvar entry = 0; entry < SEG_ENTRIES; entry++) begin : g_entry
    logic entry_clk;

    l1d_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write_entry[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [SEGMENT_WIDTH-1:0] segment;
    logic [GSID_WIDTH-1:0]    gsid;
    logic                     shared;

    always_ff @(posedge entry_clk) begin
      segment <= lookup_segment;
      gsid <= insert_gsid;
      shared <= insert_shared;
    end

    assign entry_segment[entry] = segment;
    assign entry_gsid[entry] = gsid;
    assign entry_shared[entry] = shared;
  end

  // The top never issues an insert and a remove in one cycle.
  insert_remove_exclusive: assert property (@(posedge clk) disable iff (rst) !(insert_valid && remove_valid));

endmodule
