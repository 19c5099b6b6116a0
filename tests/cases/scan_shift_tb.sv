// Scan shift through every chain of the stitched netlist

`timescale 1ns / 10ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 200;
  localparam real HALF_PERIOD = 5.0;

  // ports of the netlist
  logic clk = 1'b0;
  logic clk_mnt;
  logic rst_n = 1'b0;
  logic rst_mnt_n = 1'b0;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  logic lsu_req_valid = 1'b0;
  wire lsu_req_ready;
  logic [1:0] lsu_req_op = '0;
  logic [3:0] lsu_req_id = '0;
  logic [63:0] lsu_req_addr = '0;
  logic [127:0] lsu_req_wdata = '0;
  logic [15:0] lsu_req_be = '0;
  wire lsu_rsp_valid;
  wire [3:0] lsu_rsp_id;
  wire [63:0] lsu_rsp_data;
  wire [1:0] lsu_rsp_fault;
  wire l2_miss_valid;
  logic l2_miss_ready = 1'b0;
  wire [1:0] l2_miss_id;
  wire [67:0] l2_miss_addr;
  logic l2_fill_valid = 1'b0;
  logic [1:0] l2_fill_id = '0;
  logic [127:0] l2_fill_data = '0;
  wire l2_st_valid;
  wire [69:0] l2_st_addr;
  wire [127:0] l2_st_data;
  wire [15:0] l2_st_be;
  logic l2_st_credit = 1'b0;
  logic l2_inv_valid = 1'b0;
  wire l2_inv_ready;
  logic [67:0] l2_inv_addr = '0;
  wire l2_inv_ack;
  logic mnt_req = 1'b0;
  logic mnt_we = 1'b0;
  logic [7:0] mnt_addr = '0;
  logic [31:0] mnt_wdata = '0;
  wire mnt_ack;
  wire [31:0] mnt_rdata;

  fantail_l1d dut (.*);

  // Both clocks shift at 100 MHz, in phase.
  always #(HALF_PERIOD) clk = ~clk;
  assign clk_mnt = clk;

  int length[CHAINS];
  int inversions[CHAINS];
  bit pattern[CHAINS][$];
  int errors = 0;
  int checked[CHAINS];

  initial begin
    int longest = 0;
    int cycles;

    // Chain lengths and inversions from the netlist trace
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("inversions%0d=%%d", chain), inversions[chain]) || length[chain] < 1) begin
        $display("SCAN SHIFT FAIL: no length or inversion count for chain %0d", chain);
        $fatal(1);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end

    // Pattern: random bits, long enough to fill the longest chain and bring PATTERN_BITS out of every one
    cycles = longest + PATTERN_BITS;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < cycles; bit_index++) begin
        pattern[chain].push_back(1'($urandom()));
      end
      checked[chain] = 0;
    end

    // Shift
    // Bit k enters at rising edge k. It leaves the chain after the edge k + length - 1, inverted once for every
    // inverting stage.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int first = cycle - length[chain] + 1;
        bit expected;
        if (first < 0) begin
          continue;
        end
        expected = pattern[chain][first] ^ 1'(inversions[chain] % 2);
        if (scan_out[chain] !== expected) begin
          if (errors < 10) begin
            $display("mismatch: chain %0d cycle %0d bit %0d, scan_out %b, expected %b",
                     chain, cycle, first, scan_out[chain], expected);
          end
          errors++;
        end
        checked[chain]++;
      end
    end

    // Verdict
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits checked", chain, length[chain], checked[chain]);
      if (checked[chain] < PATTERN_BITS) begin
        $display("SCAN SHIFT FAIL: chain %0d checked only %0d bits", chain, checked[chain]);
        errors++;
      end
    end
    if (errors != 0) begin
      $display("SCAN SHIFT FAIL: %0d mismatches", errors);
      $fatal(1);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
