package rsi_pkg;

  // index geometry
  localparam int NUM_BANKS = 8;
  localparam int NUM_WAYS = 4;
  localparam int NUM_BUCKETS = 256;
  localparam int NUM_LANES = 3;
  localparam int NUM_CANDIDATES = NUM_LANES * NUM_WAYS;

  // field widths
  localparam int FEATURE_W = 32;
  localparam int BANK_W = 3;
  localparam int BUCKET_W = 8;
  localparam int TAG_W = 21;
  localparam int BASE_W = 28;
  localparam int EPOCH_W = 8;
  localparam int WEIGHT_W = 6;
  localparam int ROW_W = 64;
  localparam int VOTES_W = 2;
  localparam int LANE_W = 2;

  // sizing
  localparam int QUEUE_DEPTH = 16;
  localparam int ENTRY_W = $clog2(QUEUE_DEPTH);
  localparam int CREDIT_W = $clog2(QUEUE_DEPTH + 1);
  localparam int NUM_SLOTS = 16;
  localparam int SLOT_W = $clog2(NUM_SLOTS);
  localparam int RESULT_DEPTH = 12;

  // fixed bank latency: lookup at the bank pins in cycle c gives its response there in cycle c + BANK_LATENCY
  localparam int BANK_LATENCY = 3;

  // scan chains
  localparam int BANK_CHAINS = 4;
  localparam int TOP_CORE_CHAINS = 4;
  localparam int TOP_FAB_CHAINS = 1;
  localparam int SCAN_CHAINS = NUM_BANKS * BANK_CHAINS + TOP_CORE_CHAINS + TOP_FAB_CHAINS;

  // sketch word
  localparam int SK_W = 128;
  localparam int SK_CHUNK_LSB = 96;
  localparam int CHUNK_W = 28;
  localparam int SK_ADVANCE = 124;
  localparam int SK_LOOKUP_ONLY = 125;
  localparam int SK_FORCE_INSERT = 126;
  localparam int SK_USER = 127;

  // result word
  localparam int RES_W = 64;

  // update operations
  localparam logic [1:0] OP_RELEASE = 2'd0;
  localparam logic [1:0] OP_INSERT = 2'd1;
  localparam logic [1:0] OP_BUMP = 2'd2;

  // row layout in each way's SRAM word
  localparam int ROW_VALID = 63;
  localparam int ROW_TAG_LSB = 42;
  localparam int ROW_BASE_LSB = 14;
  localparam int ROW_EPOCH_LSB = 6;
  localparam int ROW_WEIGHT_LSB = 0;

  localparam int AGE_LIMIT = 128;
  localparam logic [WEIGHT_W-1:0] WEIGHT_MAX = '1;

endpackage
