package rre_pkg;

  // block sizes
  localparam int HOSTS = 8;
  localparam int CHANNELS = 4;
  localparam int LANES = CHANNELS;
  localparam int HOST_BITS = 3;
  localparam int LANE_BITS = 2;

  // link fields
  localparam int BEAT_BITS = 128;
  localparam int TAG_BITS = 8;
  localparam int ADDR_BITS = 34;
  localparam int ENTRY_BITS = 7;
  localparam int BEATS_PER_LINE = 4;

  // reorder buffer; the eight 64 x 64 banks hold at most 64 entries
  localparam int ROB_ENTRIES = 48;
  localparam int ROB_ENTRIES_MIN = 48;
  localparam int ROB_ENTRIES_MAX = 64;

  // header and write-data buffers
  localparam int HDR_ENTRIES = 32;
  localparam int HDR_BITS = 5;
  localparam int LANE_HDR_CREDITS = 16;

  // credits
  localparam int CPL_QUEUE_DEPTH = 8;
  localparam int CH_REQ_CREDITS = 16;
  localparam int CH_CPL_CREDITS = 8;

  // translation table entry
  localparam int TABLE_INDEX_BITS = 8;
  localparam int TABLE_DATA_BITS = 64;
  localparam int SEGMENT_BITS = 8;
  localparam int TE_READ = 8;
  localparam int TE_WRITE = 9;
  localparam int TE_VALID = 10;

  // header beat fields
  localparam int HDR_OP_BIT = 64;

  // completion status
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_ACCESS = 2'd1;
  localparam logic [1:0] STATUS_PARITY = 2'd2;
  localparam logic [1:0] STATUS_MEMORY = 2'd3;

  // scan
  localparam int HOST_SCAN_CHAINS = 6;
  localparam int TOP_SCAN_CHAINS = 8;
  localparam int SCAN_CHAINS = HOSTS * HOST_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // reset
  localparam int CORE_RESET_STRETCH = 64;

endpackage
