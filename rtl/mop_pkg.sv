package mop_pkg;

  // Row and lane sizes
  localparam int LANES = 16;
  localparam int LANE_BITS = 32;
  localparam int ROW_BITS = LANES * LANE_BITS;

  // Workgroup capacity
  localparam int ATTR_WORDS = 15;
  localparam int MAX_VERTICES = 240;
  localparam int MAX_PRIMITIVES = 256;
  localparam int PRIM_ROW_BASE = 225;
  localparam int STREAMS = ATTR_WORDS + 1;

  // Staging and ring
  localparam int STAGE_ROWS = 256;
  localparam int RING_ROWS = 512;
  localparam int MACRO_BITS = 128;
  localparam int DESCRIPTORS = 16;

  // Primitives rebased per cycle: 8 or 16
  localparam int REBASE_WIDTH = 16;

  // Scan chains
  localparam int PART_CHAINS = 48;
  localparam int SPINE_CHAINS = 14;
  localparam int TOP_CHAINS = 4 * PART_CHAINS + SPINE_CHAINS;

  // Credit counter saturates here
  localparam int CREDIT_MAX = 1023;

endpackage
