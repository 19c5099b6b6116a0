// Store queue: eight entries of chunk address, data and byte mask, drained in order to the L2 with credits.
// A store enters in S3 at the tail and is sent when it reaches the send pointer, a credit is free and it no
// longer waits for the refill of an older miss to its line. Credits come back in the order the stores were
// sent, so each one frees the head entry. Loads in S2 compare their chunk and bytes with every entry.
module l1d_store_queue (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         accept,

  // entry from S3
  input  logic         enter_valid,
  input  logic [69:0]  enter_addr,
  input  logic [127:0] enter_data,
  input  logic [15:0]  enter_mask,
  input  logic         enter_wait,
  input  logic [1:0]   enter_wait_miss,
  output logic         full,
  output logic [7:0]   entry_valid,
  output logic [7:0]   tail_entry,
  output logic [7:0]   free,

  // compare with a load in S2
  input  logic [69:0]  compare_addr,
  input  logic [15:0]  compare_mask,
  output logic [7:0]   overlap,
  output logic [7:0]   line_match,

  // refills closing
  input  logic [3:0]   miss_close,

  // L2 store port
  output logic         l2_st_valid,
  output logic [69:0]  l2_st_addr,
  output logic [127:0] l2_st_data,
  output logic [15:0]  l2_st_be,
  input  logic         l2_st_credit
);

  logic [69:0]  entry_addr [8];
  logic [127:0] entry_data [8];
  logic [15:0]  entry_mask [8];
  logic [7:0]   entry_sent;
  logic [7:0]   entry_wait;
  logic [1:0]   entry_wait_miss [8];
  logic [2:0]   head;
  logic [2:0]   tail;
  logic [2:0]   send;
  logic [3:0]   count;
  logic [2:0]   credits;
  logic         credit_q;
  logic         credit_return;
  logic         send_now;
  logic [7:0]   enter_entry;
  logic [7:0]   send_entry;
  logic         output_clk;

  assign full = count[3];
  assign tail_entry = 8'd1 << tail;
  assign enter_entry = {8{enter_valid}} & tail_entry;
  assign send_entry = 8'd1 << send;

  // Credit pin register
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= l2_st_credit & accept;
    end
  end

  assign credit_return = credit_q;
  assign free = {8{credit_return}} & (8'd1 << head);

  // Entry payload
  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    logic entry_clk;

    l1d_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (enter_entry[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [69:0]  addr;
    logic [127:0] data;
    logic [15:0]  mask;
    logic [1:0]   wait_miss;

    always_ff @(posedge entry_clk) begin
      addr <= enter_addr;
      data <= enter_data;
      mask <= enter_mask;
      wait_miss <= enter_wait_miss;
    end

    assign entry_addr[entry] = addr;
    assign entry_data[entry] = data;
    assign entry_mask[entry] = mask;
    assign entry_wait_miss[entry] = wait_miss;
  end

  // Entry state
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      entry_sent <= '0;
      entry_wait <= '0;
    end else begin
      for (int entry = 0; entry < 8; entry++) begin
        if (enter_entry[entry]) begin
          entry_valid[entry] <= 1'b1;
          entry_sent[entry] <= 1'b0;
          entry_wait[entry] <= enter_wait;
        end else begin
          if (free[entry]) begin
            entry_valid[entry] <= 1'b0;
          end
          if (send_now && send_entry[entry]) begin
            entry_sent[entry] <= 1'b1;
          end
          if (miss_close[entry_wait_miss[entry]]) begin
            entry_wait[entry] <= 1'b0;
          end
        end
      end
    end
  end

  // Pointers and credits
  assign send_now = accept & entry_valid[send] & ~entry_sent[send] & ~entry_wait[send] & (credits != 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      send <= '0;
      count <= '0;
      credits <= 3'(l1d_pkg::STORE_CREDITS);
    end else begin
      if (enter_valid) begin
        tail <= tail + 3'd1;
      end
      if (credit_return) begin
        head <= head + 3'd1;
      end
      if (send_now) begin
        send <= send + 3'd1;
      end
      count <= count + 4'(enter_valid) - 4'(credit_return);
      credits <= credits + 3'(credit_return) - 3'(send_now);
    end
  end

  // Compare with S2
  always_comb begin
    for (int entry = 0; entry < 8; entry++) begin
      line_match[entry] = entry_valid[entry] & (entry_addr[entry][69:2] == compare_addr[69:2]);
      overlap[entry] = line_match[entry] & (entry_addr[entry][1:0] == compare_addr[1:0])
                     & ((entry_mask[entry] & compare_mask) != '0);
    end
  end

  a_credit_sent: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    credit_return |-> entry_valid[head] & entry_sent[head]);

  // L2 store port
  always_ff @(posedge clk) begin
    if (rst) begin
      l2_st_valid <= 1'b0;
    end else begin
      l2_st_valid <= send_now;
    end
  end

  l1d_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (send_now),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    l2_st_addr <= entry_addr[send];
    l2_st_data <= entry_data[send];
    l2_st_be <= entry_mask[send];
  end

endmodule
