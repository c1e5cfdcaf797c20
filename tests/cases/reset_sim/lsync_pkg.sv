package lsync_pkg;

  localparam int LINKS = 6;
  localparam int RAW_BITS = 1;
  localparam int WORD_BITS = 1;
  localparam int BUNCH_BITS = 1;
  localparam int RING_BITS = 1;
  localparam int TOP_SCAN_CHAINS = 1;

endpackage
