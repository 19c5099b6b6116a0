// One data way: its even and odd SRAMs, the store merge, the captured chunk and its link of the way select.
// In S2 the chunk read from the way is merged with the bytes of a store and captured, whether the way hits
// or not, because the hit is only known at the end of S2. The chunk is taken from the store in S3 or from
// the merge being written instead of the SRAM when they hold a newer copy of it. In S3 the way's own copy
// of its hit bit selects the captured chunk onto the OR chain that runs along the strip, unless the tag word
// that hit failed its parity.
module l1d_data_way (
  input  logic         clk,
  input  logic         scan_en,

  // S1 access
  input  logic         read,
  input  logic         write,
  input  logic         odd,
  input  logic [7:0]   addr,
  input  logic [127:0] write_data,

  // S2 merge and capture
  input  logic         read_odd,
  input  logic         capture,
  input  logic [127:0] store_data,
  input  logic [15:0]  store_mask,
  input  logic         bypass_store,
  input  logic         bypass_write,
  input  logic         hit,

  // S3 way select
  input  logic         tag_error,
  input  logic [127:0] chain_in,
  output logic [127:0] chain_out
);

  logic         enable;
  logic [127:0] rdata_even;
  logic [127:0] rdata_odd;
  logic [127:0] rdata;
  logic [127:0] base;
  logic [127:0] merged;
  logic [127:0] captured;
  logic         hit_s3;
  logic         selected;
  logic         capture_clk;

  assign enable = (read | write) & ~scan_en;

  // SRAMs: even holds chunks 0 and 2, odd holds chunks 1 and 3
  l1d_sram_data u_sram_even (
    .clk   (clk),
    .ce    (enable & ~odd),
    .we    (write),
    .addr  (addr),
    .wdata (write_data),
    .rdata (rdata_even)
  );

  l1d_sram_data u_sram_odd (
    .clk   (clk),
    .ce    (enable & odd),
    .we    (write),
    .addr  (addr),
    .wdata (write_data),
    .rdata (rdata_odd)
  );

  // Newest copy of the chunk, then the store bytes
  always_comb begin
    if (read_odd) begin
      rdata = rdata_odd;
    end else begin
      rdata = rdata_even;
    end

    if (bypass_store & selected) begin
      base = captured;
    end else if (bypass_write) begin
      base = write_data;
    end else begin
      base = rdata;
    end

    for (int byte_index = 0; byte_index < 16; byte_index++) begin
      if (store_mask[byte_index]) begin
        merged[8*byte_index +: 8] = store_data[8*byte_index +: 8];
      end else begin
        merged[8*byte_index +: 8] = base[8*byte_index +: 8];
      end
    end
  end

  // Captured chunk
  l1d_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured <= merged;
  end

  // Hit register copy of this way
  always_ff @(posedge clk) begin
    hit_s3 <= hit;
  end

  assign selected = hit_s3 & ~tag_error;
  assign chain_out = chain_in | ({128{selected}} & captured);

endmodule
