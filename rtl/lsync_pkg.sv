package lsync_pkg;

  // sizing
  localparam int LINKS = 48;
  localparam int LINKS_PER_GROUP = 8;
  localparam int GROUPS = LINKS / LINKS_PER_GROUP;

  // link format
  localparam int RAW_BITS = 20;
  localparam int WORD_BITS = 64;
  localparam int WORDS_PER_FRAME = 8;
  localparam int SLOTS = 32;
  localparam int SRAM_ADDR_BITS = 8;

  // time base
  localparam int CYCLES_PER_BX = 36;
  localparam int BUNCHES_PER_ORBIT = 3564;
  localparam int CYCLE_BITS = 6;
  localparam int BUNCH_BITS = 12;
  localparam int SEQ_BITS = 5;

  // partition boundary delays, in core cycles
  localparam int BX_DELAY = 2;
  localparam int REL_DELAY = 1;
  localparam int RD_DELAY = 5;
  localparam int RELEASE_LATENCY = 6;

  // link pipeline, in core cycles
  localparam int ALIGN_DELAY = 3;
  localparam int DECODE_DELAY = 2;

  // release
  localparam int RELEASE_GAP_MIN = 28;
  localparam int DEPTH_BITS = 5;

  // error accounting
  localparam int ERROR_TYPES = 3;
  localparam int COUNT_BITS = 8;
  localparam int HISTORY_ORBITS = 8;
  localparam int TOTAL_BITS = 11;

  // register ring
  localparam int RING_BITS = 8;
  localparam int PACKET_BYTES = 5;

  // scan
  localparam int GROUP_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 6;

  // reset sequencing, in core cycles
  localparam int CORE_RESET_WARN_CYCLES = 96;

  // comma K28.5, bit 0 first on the wire
  localparam logic [9:0] COMMA_NEG = 10'b0101111100;
  localparam logic [9:0] COMMA_POS = 10'b1010000011;

  // crc-32, reflected
  localparam logic [31:0] CRC_POLY = 32'hEDB88320;
  localparam logic [31:0] CRC_PRESET = 32'hF0958F65;

  // top level: ring commands and status
  localparam logic [7:0] RING_COMMAND_NONE = 8'h00;
  localparam logic [7:0] RING_COMMAND_WRITE = 8'h01;
  localparam logic [7:0] RING_COMMAND_READ = 8'h02;
  localparam logic [7:0] RING_STATUS_NONE = 8'h00;
  localparam logic [7:0] RING_STATUS_WRITE_OK = 8'h01;
  localparam logic [7:0] RING_STATUS_BUSY = 8'h02;
  localparam logic [7:0] RING_STATUS_IN_RESET = 8'h03;
  localparam logic [7:0] RING_STATUS_READ_OK = 8'h04;
  localparam logic [7:0] RING_STATUS_PENDING = 8'h05;

endpackage
