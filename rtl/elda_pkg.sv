// Elda-RTU shared constants

package elda_pkg;

  // tile datapath
  localparam int FMA_UNITS = 2;
  localparam int TEST_OPS = 22;
  localparam int TEST_INTERVAL = (TEST_OPS + FMA_UNITS - 1) / FMA_UNITS;
  localparam int FMA_LATENCY = 5;
  localparam int RCP_LATENCY = 4;

  // array and queues
  localparam int TILES = 16;
  localparam int TILE_ROWS = 4;
  localparam int TILE_COLUMNS = 4;
  localparam int RESULT_DEPTH = 4;
  localparam int CMD_DEPTH = 8;
  localparam int FILL_BUFFER_DEPTH = 4;
  localparam int HIT_QUEUE_DEPTH = 4;

  // scan chains
  localparam int TILE_SCAN_CHAINS = 16;
  localparam int TOP_SCAN_CHAINS = 24;
  localparam int SCAN_CHAINS = TILES * TILE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // bus widths
  localparam int RAY_BITS = 256;
  localparam int RAY_ID_BITS = 9;
  localparam int TRI_BITS = 416;
  localparam int SLOT_BITS = 9;

endpackage
