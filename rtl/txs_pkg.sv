package txs_pkg;

  // transaction
  localparam int KEYS = 4;
  localparam int KEY_WIDTH = 64;
  localparam int TAG_WIDTH = 15;

  // window
  localparam int SLOTS = 128;
  localparam int SLOT_WIDTH = 7;

  // banks
  localparam int BANKS = 8;
  localparam int BANK_WIDTH = 3;
  localparam int BUCKETS = 128;
  localparam int BUCKET_WIDTH = 7;
  localparam int NODES = 512;
  localparam int NODE_WIDTH = 9;
  localparam int APP_QUEUE_DEPTH = 5;
  localparam int REL_QUEUE_DEPTH = 5;

  // record bus, one bank row
  localparam int LANE_WIDTH = 256;
  localparam int LANE_TAG_WIDTH = 4;

  // scan
  localparam int BANK_SCAN_CHAINS = 2;
  localparam int TOP_SCAN_CHAINS = 16;

endpackage
