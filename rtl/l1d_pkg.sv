// Shared widths and codes of the L1 data cache
package l1d_pkg;

  // LSU operations
  localparam logic [1:0] OP_LOAD = 2'd0;
  localparam logic [1:0] OP_STORE = 2'd1;
  localparam logic [1:0] OP_SEG_INSERT = 2'd2;
  localparam logic [1:0] OP_SEG_REMOVE = 2'd3;

  // kinds of operation in S2 and S3
  localparam logic [2:0] KIND_LOAD = 3'd0;
  localparam logic [2:0] KIND_STORE = 3'd1;
  localparam logic [2:0] KIND_SEG_INSERT = 3'd2;
  localparam logic [2:0] KIND_SEG_REMOVE = 3'd3;
  localparam logic [2:0] KIND_INVALIDATE = 3'd4;
  localparam logic [2:0] KIND_FILL = 3'd5;

  // response faults
  localparam logic [1:0] FAULT_NONE = 2'd0;
  localparam logic [1:0] FAULT_SEG_MISS = 2'd1;
  localparam logic [1:0] FAULT_SEG_DUPLICATE = 2'd2;
  localparam logic [1:0] FAULT_GSID_CONFLICT = 2'd3;

  // address fields
  localparam int SEGMENT_WIDTH = 36;
  localparam int GSID_WIDTH = 46;

  // array geometry
  localparam int WAYS = 8;

  // queue and miss resources
  localparam int STORE_QUEUE_ENTRIES = 8;
  localparam int MISS_ENTRIES = 4;
  localparam int STORE_CREDITS = 4;
  localparam int REQUEST_ENTRIES = 4;

endpackage
