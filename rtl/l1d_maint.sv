// The maintenance unit holds the mode, the fault log and the event counters, and serves the four-phase
// maintenance port. The pins are registered on clk_mnt, and the registered request crosses into clk on a
// two-flop synchronizer while address, write enable and data stay frozen. The core domain performs the
// access once it is ready and raises an acknowledge, which crosses back to set mnt_ack and mnt_rdata.
module l1d_maint (
  input  logic        clk_mnt,
  input  logic        rst_mnt,
  input  logic        clk,
  input  logic        rst,
  input  logic        core_ready,
  input  logic        scan_en,
  input  logic        mnt_req,
  input  logic        mnt_we,
  input  logic [7:0]  mnt_addr,
  input  logic [31:0] mnt_wdata,
  output logic        mnt_ack,
  output logic [31:0] mnt_rdata,
  input  logic [7:0]  seg_entries,
  input  logic        event_load,
  input  logic        event_load_miss,
  input  logic        event_store,
  input  logic        event_store_hit,
  input  logic        event_replay,
  input  logic        event_invalidate_hit,
  input  logic        event_parity_error,
  input  logic        fault_valid,
  input  logic [1:0]  fault_code,
  input  logic        fault_store,
  input  logic [3:0]  fault_id,
  input  logic [63:0] fault_addr,
  output logic        mode_allocate_disable
);

  import l1d_pkg::WAYS;
  import l1d_pkg::STORE_QUEUE_ENTRIES;
  import l1d_pkg::MISS_ENTRIES;

  // Register numbers
  localparam logic [7:0] ADDR_CONFIG = 8'h00;
  localparam logic [7:0] ADDR_MODE = 8'h01;
  localparam logic [7:0] ADDR_FAULT_STATUS = 8'h02;
  localparam logic [7:0] ADDR_FAULT_ADDR_LO = 8'h03;
  localparam logic [7:0] ADDR_FAULT_ADDR_HI = 8'h04;
  localparam logic [7:0] ADDR_COUNTER_BASE = 8'h08;
  localparam int COUNTERS = 7;

  logic        request_pin;
  logic        write_held;
  logic [7:0]  address_held;
  logic [31:0] write_data_held;
  logic        armed;
  logic        request;
  logic        launch;
  logic        ack_synced;
  logic        ack_synced_last;
  logic        ack_rise;
  logic        ack_accept;

  logic        request_synced;
  logic        ack;
  logic        perform;
  logic        write_perform;
  logic        read_perform;
  logic [31:0] read_value;
  logic [31:0] read_data_held;

  // Request pin
  // No reset, so that it keeps sampling mnt_req through rst_mnt for the armed flag below.
  always_ff @(posedge clk_mnt) begin
    request_pin <= mnt_req;
  end

  // Access pins
  // They follow the pins only while no request is crossing, so the core domain samples frozen values.
  always_ff @(posedge clk_mnt) begin
    if (rst_mnt) begin
      write_held <= 1'b0;
      address_held <= '0;
      write_data_held <= '0;
    end else if (!request) begin
      write_held <= mnt_we;
      address_held <= mnt_addr;
      write_data_held <= mnt_wdata;
    end
  end

  // Request handshake
  // Armed means that mnt_req has been sampled low since the last launch. It has no reset and keeps sampling
  // through rst_mnt, so a request that a reset abandoned is not launched again while the master still holds
  // it, and a master that lowered mnt_req during the reset can start a new access in the first cycle after it.
  assign ack_rise = ack_synced & ~ack_synced_last;
  assign launch = ~rst_mnt & armed & request_pin & ~request & ~ack_synced;
  assign ack_accept = ack_rise & request & request_pin;

  always_ff @(posedge clk_mnt) begin
    armed <= (armed & ~launch) | ~request_pin;
  end

  always_ff @(posedge clk_mnt) begin
    if (rst_mnt) begin
      request <= 1'b0;
      ack_synced_last <= 1'b0;
    end else begin
      ack_synced_last <= ack_synced;
      if (launch) begin
        request <= 1'b1;
      end else if (ack_rise) begin
        request <= 1'b0;
      end
    end
  end

  // Port acknowledge and read data
  always_ff @(posedge clk_mnt) begin
    if (rst_mnt) begin
      mnt_ack <= 1'b0;
    end else if (ack_accept) begin
      mnt_ack <= 1'b1;
    end else if (!request_pin) begin
      mnt_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk_mnt) begin
    if (rst_mnt) begin
      mnt_rdata <= '0;
    end else if (ack_accept && !write_held) begin
      mnt_rdata <= read_data_held;
    end
  end

  l1d_sync #(.WIDTH(1)) u_ack_sync (
    .clk (clk_mnt),
    .d   (ack),
    .q   (ack_synced)
  );

  l1d_sync #(.WIDTH(1)) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_synced)
  );

  // Access and acknowledge
  // The acknowledge has no reset and returns to zero only with the synchronized request. A reset of the
  // core domain alone therefore neither cuts short an acknowledge already raised nor performs an access twice.
  assign perform = request_synced & ~ack & core_ready;
  assign write_perform = perform & write_held;
  assign read_perform = perform & ~write_held;

  always_ff @(posedge clk) begin
    if (!request_synced) begin
      ack <= 1'b0;
    end else if (perform) begin
      ack <= 1'b1;
    end
  end

  // Read data holding register
  // No reset, so an acknowledge that outlives a core reset still carries the data read before it.
  logic read_clk;

  l1d_clock_gate u_read_clock_gate (
    .clk         (clk),
    .enable      (read_perform),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data_held <= read_value;
  end

  // Mode
  logic count_enable;
  logic mode_write;

  assign mode_write = write_perform & (address_held == ADDR_MODE);

  always_ff @(posedge clk) begin
    if (rst) begin
      count_enable <= 1'b1;
      mode_allocate_disable <= 1'b0;
    end else if (mode_write) begin
      count_enable <= write_data_held[0];
      mode_allocate_disable <= write_data_held[1];
    end
  end

  // Fault status
  // A clear and a new fault in the same cycle leave that fault logged as the first one, with a count of one.
  logic        fault_logged;
  logic [15:0] fault_count;
  logic        fault_clear;
  logic        fault_capture;

  assign fault_clear = write_perform & (address_held == ADDR_FAULT_STATUS) & write_data_held[0];
  assign fault_capture = fault_valid & (~fault_logged | fault_clear);

  always_ff @(posedge clk) begin
    if (rst) begin
      fault_logged <= 1'b0;
      fault_count <= '0;
    end else begin
      if (fault_valid) begin
        fault_logged <= 1'b1;
      end else if (fault_clear) begin
        fault_logged <= 1'b0;
      end
      if (fault_clear) begin
        fault_count <= {15'b0, fault_valid};
      end else if (fault_valid && fault_count != '1) begin
        fault_count <= fault_count + 1'b1;
      end
    end
  end

  // First fault
  logic        fault_clk;
  logic [1:0]  first_code;
  logic        first_store;
  logic [3:0]  first_id;
  logic [63:0] first_addr;

  l1d_clock_gate u_fault_clock_gate (
    .clk         (clk),
    .enable      (rst | fault_capture),
    .test_enable (scan_en),
    .gated_clk   (fault_clk)
  );

  always_ff @(posedge fault_clk) begin
    if (rst) begin
      first_code <= '0;
      first_store <= 1'b0;
      first_id <= '0;
      first_addr <= '0;
    end else begin
      first_code <= fault_code;
      first_store <= fault_store;
      first_id <= fault_id;
      first_addr <= fault_addr;
    end
  end

  // Event counters
  logic [COUNTERS-1:0] events;
  logic [31:0]         counter_value [COUNTERS];

  assign events = {event_parity_error, event_invalidate_hit, event_replay, event_store_hit, event_store,
                   event_load_miss, event_load};

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic        counter_write;
    logic        counter_clk;
    logic [31:0] value;

    assign counter_write = write_perform & (address_held == ADDR_COUNTER_BASE + 8'(index));

    l1d_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (rst | counter_write | (events[index] & count_enable)),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (rst) begin
        value <= '0;
      end else if (counter_write) begin
        value <= write_data_held;
      end else begin
        value <= value + 1'b1;
      end
    end

    assign counter_value[index] = value;
  end

  // Read select
  always_comb begin
    read_value = '0;
    case (address_held)
      ADDR_CONFIG: read_value = {8'(MISS_ENTRIES), 8'(STORE_QUEUE_ENTRIES), 8'(WAYS), seg_entries};
      ADDR_MODE: read_value = {30'b0, mode_allocate_disable, count_enable};
      ADDR_FAULT_STATUS: read_value = {fault_count, 8'b0, first_id, first_store, first_code, fault_logged};
      ADDR_FAULT_ADDR_LO: read_value = first_addr[31:0];
      ADDR_FAULT_ADDR_HI: read_value = first_addr[63:32];
      default: begin
        for (int index = 0; index < COUNTERS; index++) begin
          if (address_held == ADDR_COUNTER_BASE + 8'(index)) begin
            read_value = counter_value[index];
          end
        end
      end
    endcase
  end

endmodule
