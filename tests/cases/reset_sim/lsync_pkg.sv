package lsync_pkg;

  localparam int LINKS = 2;
  localparam int RAW_BITS = 4;
  localparam int WORD_BITS = 4;
  localparam int BUNCH_BITS = 3;
  localparam int RING_BITS = 2;
  localparam int TOP_SCAN_CHAINS = 1;

endpackage
