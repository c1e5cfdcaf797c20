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

  // comma alignment and lock
  localparam int LOCK_COMMAS = 3;
  localparam int LOCK_MISSES = 3;
  localparam int LOCK_IDLE_CYCLES = 72;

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

  // top level: error report delay, from the link input register to the partition's err_* register
  localparam int ERROR_DELAY = 1 + ALIGN_DELAY + DECODE_DELAY;

  // top level: register reset values
  localparam logic [DEPTH_BITS-1:0] RELEASE_DEPTH_RESET = DEPTH_BITS'(8);
  localparam logic [TOTAL_BITS-1:0] THRESH_RESET = TOTAL_BITS'(2047);

  // top level: register addresses
  localparam logic [7:0] ADDR_RELEASE_CYCLE = 8'h00;
  localparam logic [7:0] ADDR_RELEASE_DEPTH = 8'h01;
  localparam logic [7:0] ADDR_ORBIT_BUNCH_LO = 8'h02;
  localparam logic [7:0] ADDR_ORBIT_BUNCH_HI = 8'h03;
  localparam logic [7:0] ADDR_THRESH_CODE = 8'h04;
  localparam logic [7:0] ADDR_THRESH_CRC = 8'h06;
  localparam logic [7:0] ADDR_THRESH_BUNCH = 8'h08;
  localparam logic [7:0] ADDR_MASK_FORCE = 8'h10;
  localparam logic [7:0] ADDR_MASK_OVERRIDE = 8'h18;
  localparam logic [7:0] ADDR_MASK_STATUS = 8'h20;
  localparam logic [7:0] ADDR_STATUS = 8'h26;
  localparam logic [7:0] ADDR_COUNT_LINK = 8'h28;
  localparam logic [7:0] ADDR_COUNT_KIND = 8'h29;
  localparam logic [7:0] ADDR_COUNT_TOTAL_LO = 8'h2A;
  localparam logic [7:0] ADDR_COUNT_TOTAL_HI = 8'h2B;
  localparam logic [7:0] ADDR_COUNT_ORBIT = 8'h2C;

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

  // link group
  localparam int OFFSET_BITS = 6;
  localparam int FRAME_PAIRS = 32;
  localparam int CRC_PAIRS = 30;
  localparam int WRITE_STAGE_WORDS = 3;
  localparam int ARRIVAL_DELAY = ALIGN_DELAY + DECODE_DELAY - BX_DELAY;
  localparam logic [CYCLE_BITS-1:0] ARRIVAL_PHASE_RESET = 6'd63;
  localparam logic [7:0] GROUP_REG_OFFSET = 8'h00;
  localparam logic [7:0] GROUP_REG_LOCK_STATUS = 8'h08;
  localparam logic [7:0] GROUP_REG_ARRIVAL_PHASE = 8'h10;

endpackage
