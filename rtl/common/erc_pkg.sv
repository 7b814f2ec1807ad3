// Sizes and field layouts shared by the top level and the slices.
package erc_pkg;

  // SIZING
  localparam int LANES = 6;                    // dequantize lanes per slice
  localparam int SLICES = 8;
  localparam int PORTS = 2;

  // REQUEST FIELDS
  localparam int KEY_W = 32;
  localparam int TAG_W = 8;                    // lookup tag, returned with the response
  localparam int HASH_W = 29;                  // hash bits 31:3, the slice number dropped
  localparam int SET_W = 8;                    // hash bits 10:3
  localparam int WAY_TAG_W = 21;               // hash bits 31:11
  localparam int ADDR_W = 48;
  localparam int ROW_ADDR_W = 43;              // byte address bits 47:5

  // QUEUES AND CREDITS
  localparam int REQ_QUEUE_DEPTH = 4;          // per port, equal to the router's credits
  localparam int MISS_CREDITS = 2;             // per slice, the top's miss queue depth
  localparam int FILL_BEATS = 6;               // fill buffer slots per slice, two rows of three beats
  localparam int ENTRIES = 8;                  // miss-merge table
  localparam int WAITERS = 4;                  // per entry, the allocating lookup included
  localparam int PARK_DEPTH = 4;
  localparam int ROW_QUEUE_DEPTH = 4;

  // SCAN
  localparam int SLICE_CHAINS = 4;
  localparam int TOP_CHAINS = 3;
  localparam int CHAINS = TOP_CHAINS + SLICES * SLICE_CHAINS;

  // RESPONSE WIDTHS
  localparam int RSP_DATA_W = LANES * 32;

endpackage
