// Shared widths and codes of the L1 data cache
package l1d_pkg;

  // LSU operations
  localparam logic [1:0] OP_LOAD = 2'd0;
  localparam logic [1:0] OP_STORE = 2'd1;
  localparam logic [1:0] OP_SEG_INSERT = 2'd2;
  localparam logic [1:0] OP_SEG_REMOVE = 2'd3;

  // response faults
  localparam logic [1:0] FAULT_NONE = 2'd0;
  localparam logic [1:0] FAULT_SEG_MISS = 2'd1;
  localparam logic [1:0] FAULT_SEG_DUPLICATE = 2'd2;
  localparam logic [1:0] FAULT_GSID_CONFLICT = 2'd3;

  // address fields
  localparam int EA_WIDTH = 64;
  localparam int SEGMENT_WIDTH = 36;
  localparam int OFFSET_WIDTH = 28;
  localparam int GSID_WIDTH = 46;
  localparam int GVA_WIDTH = 74;
  localparam int TAG_WIDTH = 61;
  localparam int LINE_ADDR_WIDTH = 68;
  localparam int CHUNK_ADDR_WIDTH = 70;

  // array geometry
  localparam int WAYS = 8;
  localparam int SETS = 128;
  localparam int SET_WIDTH = 7;
  localparam int CHUNK_BITS = 128;
  localparam int CHUNK_BYTES = 16;
  localparam int TAG_WORD_BITS = 64;

  // queue and miss resources
  localparam int STORE_QUEUE_ENTRIES = 8;
  localparam int MISS_ENTRIES = 4;
  localparam int STORE_CREDITS = 4;

endpackage
