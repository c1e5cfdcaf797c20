module link_group
  import lsync_pkg::*;
(
  input  logic                                 core_clk,
  input  logic                                 ring_clk,
  input  logic                                 core_reset,
  input  logic                                 core_busy,
  input  logic                                 ring_reset,
  input  logic [LINKS_PER_GROUP*RAW_BITS-1:0]  lnk_data,
  input  logic [LINKS_PER_GROUP-1:0]           lnk_valid,
  input  logic [CYCLE_BITS-1:0]                bx_cycle,
  input  logic [BUNCH_BITS-1:0]                bx_bunch,
  input  logic [SEQ_BITS-1:0]                  bx_seq,
  input  logic                                 bx_clear,
  input  logic                                 rel_read,
  input  logic                                 rel_clear,
  input  logic [SRAM_ADDR_BITS-1:0]            rel_addr,
  input  logic [LINKS_PER_GROUP-1:0]           msk_link,
  output logic [LINKS_PER_GROUP*WORD_BITS-1:0] rd_data,
  output logic [LINKS_PER_GROUP-1:0]           rd_flag,
  output logic [2*LINKS_PER_GROUP-1:0]         err_code,
  output logic [LINKS_PER_GROUP-1:0]           err_crc,
  output logic [LINKS_PER_GROUP-1:0]           err_bunch,
  output logic [LINKS_PER_GROUP-1:0]           sts_lock,
  input  logic [RING_BITS-1:0]                 ring_in_data,
  input  logic                                 ring_in_frame,
  output logic [RING_BITS-1:0]                 ring_out_data,
  output logic                                 ring_out_frame,
  input  logic                                 scan_en,
  // scan chains are stitched after placement, so the scan inputs are not read here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [GROUP_SCAN_CHAINS-1:0]         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [GROUP_SCAN_CHAINS-1:0]         scan_out
);

  // scan
  assign scan_out = '0;

  // reset and control input registers
  logic core_reset_q;
  logic core_busy_q;
  logic ring_reset_q;

  always_ff @(posedge core_clk) begin
    core_reset_q <= core_reset;
    core_busy_q <= core_busy;
  end

  always_ff @(posedge ring_clk) begin
    ring_reset_q <= ring_reset;
  end

  // time base input register
  logic [CYCLE_BITS-1:0] bx_cycle_q;
  logic [BUNCH_BITS-1:0] bx_bunch_q;
  logic [SEQ_BITS-1:0]   bx_seq_q;
  logic                  bx_clear_q;

  always_ff @(posedge core_clk) begin
    bx_cycle_q <= bx_cycle;
    bx_bunch_q <= bx_bunch;
    bx_seq_q <= bx_seq;
    bx_clear_q <= bx_clear;
  end

  // arrival time
  // the time base is delayed to the decoder's output, where a frame's first pair meets the
  // time of its arrival sample.
  logic [ARRIVAL_DELAY-1:0][BUNCH_BITS-1:0] bunch_delay;
  logic [ARRIVAL_DELAY-1:0][SEQ_BITS-1:0]   seq_delay;
  logic [ARRIVAL_DELAY-1:0]                 clear_delay;

  always_ff @(posedge core_clk) begin
    bunch_delay[0] <= bx_bunch_q;
    seq_delay[0] <= bx_seq_q;
    clear_delay[0] <= bx_clear_q;
    for (int i = 1; i < ARRIVAL_DELAY; i++) begin
      bunch_delay[i] <= bunch_delay[i-1];
      seq_delay[i] <= seq_delay[i-1];
      clear_delay[i] <= clear_delay[i-1];
    end
  end

  // release input register
  // the read strobe is registered once for each lane, because it steers the write stage and the
  // pin registers of every SRAM in the same cycle
  logic [LINKS_PER_GROUP-1:0] rel_read_q;
  logic                       rel_clear_q;
  logic [SRAM_ADDR_BITS-1:0]  rel_addr_q;
  logic [LINKS_PER_GROUP-1:0] msk_link_q;

  always_ff @(posedge core_clk) begin
    rel_read_q <= {LINKS_PER_GROUP{rel_read}};
    rel_clear_q <= rel_clear;
    rel_addr_q <= rel_addr;
    msk_link_q <= msk_link;
  end

  // register ring
  // reads take the register file's value combinationally, so the read strobe is not needed
  logic                                         reg_write;
  /* verilator lint_off UNUSEDSIGNAL */
  logic                                         reg_read;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]                                   reg_addr;
  logic [7:0]                                   reg_wdata;
  logic [7:0]                                   reg_rdata;
  logic [LINKS_PER_GROUP-1:0]                   lane_locked;
  logic [LINKS_PER_GROUP-1:0]                   lane_stored;
  logic [LINKS_PER_GROUP-1:0][OFFSET_BITS-1:0]  offset;

  ring_node u_node (
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset_q),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .core_clk       (core_clk),
    .core_reset     (core_reset_q),
    .core_busy      (core_busy_q),
    .reg_write      (reg_write),
    .reg_read       (reg_read),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata)
  );

  group_regs u_regs (
    .clk          (core_clk),
    .reset        (core_reset_q),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .lock_status  (lane_locked),
    .frame_stored (lane_stored),
    .bx_cycle     (bx_cycle_q),
    .offset       (offset)
  );

  // links
  logic [LINKS_PER_GROUP-1:0][WORD_BITS-1:0] lane_rd_data;
  logic [LINKS_PER_GROUP-1:0]                lane_rd_flag;
  logic [LINKS_PER_GROUP-1:0][1:0]           lane_err_code;
  logic [LINKS_PER_GROUP-1:0]                lane_err_crc;
  logic [LINKS_PER_GROUP-1:0]                lane_err_bunch;

  for (genvar k = 0; k < LINKS_PER_GROUP; k++) begin : g_lane
    link_lane u_lane (
      .clk           (core_clk),
      .reset         (core_reset_q),
      .lnk_data      (lnk_data[RAW_BITS*k +: RAW_BITS]),
      .lnk_valid     (lnk_valid[k]),
      .arrival_seq   (seq_delay[ARRIVAL_DELAY-1]),
      .arrival_bunch (bunch_delay[ARRIVAL_DELAY-1]),
      .arrival_clear (clear_delay[ARRIVAL_DELAY-1]),
      .phase_clear   (bx_clear_q),
      .offset        (offset[k]),
      .rel_read      (rel_read_q[k]),
      .rel_clear     (rel_clear_q),
      .rel_addr      (rel_addr_q),
      .mask          (msk_link_q[k]),
      .scan_en       (scan_en),
      .rd_data       (lane_rd_data[k]),
      .rd_flag       (lane_rd_flag[k]),
      .err_code      (lane_err_code[k]),
      .err_crc       (lane_err_crc[k]),
      .err_bunch     (lane_err_bunch[k]),
      .locked        (lane_locked[k]),
      .frame_stored  (lane_stored[k])
    );
  end

  // output registers
  // a lane's read data changes only two and three cycles after its read
  // strobe, and on its reset, so each link's word register opens one cycle
  // later; the power-up value leaves with the core reset, since a release
  // cycle of 36 or more brings no window
  logic                                    core_reset_qq;
  logic [LINKS_PER_GROUP-1:0][3:0]         read_line;
  logic [LINKS_PER_GROUP-1:0]              word_load;
  logic [LINKS_PER_GROUP-1:0]              word_clk;

  always_ff @(posedge core_clk) begin
    core_reset_qq <= core_reset_q;
    for (int k = 0; k < LINKS_PER_GROUP; k++) begin
      read_line[k] <= {read_line[k][2:0], rel_read_q[k]};
    end
  end

  for (genvar k = 0; k < LINKS_PER_GROUP; k++) begin : g_word
    assign word_load[k] = read_line[k][2] || read_line[k][3] || core_reset_q || core_reset_qq;

    clock_gate u_gate (
      .clk     (core_clk),
      .enable  (word_load[k]),
      .scan_en (scan_en),
      .gclk    (word_clk[k])
    );

    always_ff @(posedge word_clk[k]) begin
      rd_data[WORD_BITS*k +: WORD_BITS] <= lane_rd_data[k];
      if (!scan_en && !core_reset_q) begin
        word_clock_open : assert (word_load[k]);
      end
    end
  end

  // word window: three and four cycles after the read strobe
  always_ff @(posedge core_clk) begin
    if (!core_reset_q && !core_reset_qq) begin
      word_gate_window : assert ((word_load & ~($past(rel_read_q, 3) | $past(rel_read_q, 4))) == '0);
    end
  end

  always_ff @(posedge core_clk) begin
    rd_flag <= lane_rd_flag;
    err_code <= lane_err_code;
    err_crc <= lane_err_crc;
    err_bunch <= lane_err_bunch;
    sts_lock <= lane_locked;
  end

endmodule
