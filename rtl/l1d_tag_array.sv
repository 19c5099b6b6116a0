// Tag SRAMs of the eight ways with their comparators, parity trees and the hit vector.
// All eight tags of a set are read in S1 and compared in S2 against the registered GVA tag. The hit vector
// leaves with only the compare and the valid bit, because it has to cross the strip to the data ways within
// S2. The parity trees run beside it into S3 registers, and S3 drops a way that matched with bad parity, so
// that such a word still reads as an invalid way.
module l1d_tag_array (
  input  logic        clk,
  input  logic        scan_en,

  // S1 access
  input  logic        read,
  input  logic [7:0]  write_way,
  input  logic [6:0]  addr,
  input  logic [63:0] write_data,

  // S2 compare
  input  logic        lookup_valid,
  input  logic [60:0] lookup_tag,
  output logic [7:0]  hit,
  output logic [7:0]  way_valid,
  output logic [7:0]  parity_error
);

  logic [7:0]  chip_enable;
  logic [63:0] tag_word [8];

  always_comb begin
    for (int way = 0; way < 8; way++) begin
      chip_enable[way] = (read | write_way[way]) & ~scan_en;
    end
  end

  // SRAMs, way 0 to way 7
  l1d_sram_tag u_tag_0 (
    .clk   (clk),
    .ce    (chip_enable[0]),
    .we    (write_way[0]),
    .addr  (addr),
    .wdata (write_data),
    .rdata (tag_word[0])
  );

  l1d_sram_tag u_tag_1 (
    .clk   (clk),
    .ce    (chip_enable[1]),
    .we    (write_way[1]),
    .addr  (addr),
    .wdata (write_data),
    .rdata (tag_word[1])
  );

  l1d_sram_tag u_tag_2 (
    .clk   (clk),
    .ce    (chip_enable[2]),
    .we    (write_way[2]),
    .addr  (addr),
    .wdata (write_data),
    .rdata (tag_word[2])
  );

  l1d_sram_tag u_tag_3 (
    .clk   (clk),
    .ce    (chip_enable[3]),
    .we    (write_way[3]),
    .addr  (addr),
    .wdata (write_data),
    .rdata (tag_word[3])
  );

  l1d_sram_tag u_tag_4 (
    .clk   (clk),
    .ce    (chip_enable[4]),
    .we    (write_way[4]),
    .addr  (addr),
    .wdata (write_data),
    .rdata (tag_word[4])
  );

  l1d_sram_tag u_tag_5 (
    .clk   (clk),
    .ce    (chip_enable[5]),
    .we    (write_way[5]),
    .addr  (addr),
    .wdata (write_data),
    .rdata (tag_word[5])
  );

  l1d_sram_tag u_tag_6 (
    .clk   (clk),
    .ce    (chip_enable[6]),
    .we    (write_way[6]),
    .addr  (addr),
    .wdata (write_data),
    .rdata (tag_word[6])
  );

  l1d_sram_tag u_tag_7 (
    .clk   (clk),
    .ce    (chip_enable[7]),
    .we    (write_way[7]),
    .addr  (addr),
    .wdata (write_data),
    .rdata (tag_word[7])
  );

  // Compare, valid and parity per way
  always_comb begin
    for (int way = 0; way < 8; way++) begin
      parity_error[way] = lookup_valid & (^tag_word[way]);
      way_valid[way] = tag_word[way][61] & ~(^tag_word[way]);
      hit[way] = lookup_valid & (tag_word[way][60:0] == lookup_tag) & tag_word[way][61];
    end
  end

endmodule
