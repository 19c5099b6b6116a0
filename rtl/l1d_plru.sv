// Tree pseudo-LRU of the 128 sets, seven bits a set in flops.
// Bit 0 chooses a half, bits 1 and 2 a pair in each half and bits 3 to 6 a way in each pair, and a set bit
// points the victim at the upper side. A hit and a fill land on different sets, because the fill writes a
// tag and so replays a hit on its own set.
module l1d_plru (
  input  logic       clk,

  // victim of the set in S3
  input  logic [6:0] read_set,
  output logic [2:0] victim,

  // updates
  input  logic       hit_valid,
  input  logic [6:0] hit_set,
  input  logic [2:0] hit_way,
  input  logic       fill_valid,
  input  logic [6:0] fill_set,
  input  logic [2:0] fill_way,
  input  logic       clear_valid,
  input  logic [6:0] clear_set
);

  logic [6:0] tree [128];
  logic [6:0] read_bits;
  logic       upper_half;
  logic       upper_pair;
  logic       upper_way;

  function automatic logic [6:0] touch(input logic [6:0] bits, input logic [2:0] way);
    logic [6:0] result;
    result = bits;
    result[0] = ~way[2];
    result[1 + way[2]] = ~way[1];
    result[3 + way[2:1]] = ~way[0];
    return result;
  endfunction

  // Victim walk
  assign read_bits = tree[read_set];
  assign upper_half = read_bits[0];
  assign upper_pair = upper_half ? read_bits[2] : read_bits[1];
  assign upper_way = read_bits[3 + {upper_half, upper_pair}];
  assign victim = {upper_half, upper_pair, upper_way};

  // Updates
  always_ff @(posedge clk) begin
    for (int set = 0; set < 128; set++) begin
      if (clear_valid && clear_set == 7'(set)) begin
        tree[set] <= '0;
      end else if (fill_valid && fill_set == 7'(set)) begin
        tree[set] <= touch(tree[set], fill_way);
      end else if (hit_valid && hit_set == 7'(set)) begin
        tree[set] <= touch(tree[set], hit_way);
      end
    end
  end

endmodule
