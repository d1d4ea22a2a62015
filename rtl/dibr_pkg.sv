package dibr_pkg;

  // input fifo depth of each view engine, 8 to 32
`ifdef DIBR_FIFO_DEPTH
  localparam int FIFO_DEPTH = `DIBR_FIFO_DEPTH;
`else
  localparam int FIFO_DEPTH = 8;
`endif

  localparam int VIEWS = 8;
  localparam int PAIR_BITS = 84;
  localparam int VIEW_BITS = 62;
  localparam int COLOR_BITS = 30;
  localparam int DEPTH_BITS = 10;
  localparam int WIDTH_BITS = 13;
  localparam int GAIN_BITS = 12;
  localparam int OFFSET_BITS = 11;
  localparam int MAX_DISPARITY = 448;
  localparam int WINDOW = 1024;
  localparam int GAP_ENTRIES = 32;
  localparam int FILL_REACH = 32;
  localparam int ALIGN_DEPTH = 8;
  localparam int FABRIC_BITS = 288;
  localparam int ENGINE_CHAINS = 4;
  localparam int TOP_CHAINS = 4;
  localparam int SCAN_CHAINS = VIEWS * ENGINE_CHAINS + TOP_CHAINS;

  // marker bits of a pair
  localparam int SOL = 80;
  localparam int EOL = 81;
  localparam int SOF = 82;
  localparam int EOF = 83;

endpackage
