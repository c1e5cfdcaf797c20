module lsync_top
  import lsync_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       ring_clk,
  input  logic                       core_rst_n,
  input  logic                       ring_rst_n,
  input  logic [LINKS*RAW_BITS-1:0]  lnk_data,
  input  logic [LINKS-1:0]           lnk_valid,
  input  logic                       orb_reset,
  output logic [LINKS*WORD_BITS-1:0] out_data,
  output logic [LINKS-1:0]           out_flag,
  output logic [BUNCH_BITS-1:0]      out_bunch,
  output logic                       out_valid,
  input  logic [RING_BITS-1:0]       ring_in_data,
  input  logic                       ring_in_frame,
  output logic [RING_BITS-1:0]       ring_out_data,
  output logic                       ring_out_frame,
  input  logic                       scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  localparam int GROUP_RAW_BITS = LINKS_PER_GROUP * RAW_BITS;
  localparam int GROUP_WORD_BITS = LINKS_PER_GROUP * WORD_BITS;

  // resets
  logic group_core_reset;
  logic group_core_busy;
  logic group_ring_reset;
  logic core_reset;
  logic core_busy;
  logic ring_reset;

  // time base
  logic [CYCLE_BITS-1:0] cycle_next;
  logic [SEQ_BITS-1:0]   seq_next;
  logic                  aligned_next;
  logic [BUNCH_BITS-1:0] bunch_q;
  logic                  aligned_q;
  logic                  orbit_start_q;
  logic [CYCLE_BITS-1:0] bx_cycle;
  logic [BUNCH_BITS-1:0] bx_bunch;
  logic [SEQ_BITS-1:0]   bx_seq;
  logic                  bx_clear;

  // release
  logic                      window_start;
  logic                      rel_read;
  logic                      rel_clear;
  logic [SRAM_ADDR_BITS-1:0] rel_addr;
  logic                      out_valid_early;
  logic [BUNCH_BITS-1:0]     out_bunch_early;

  // masking and error accounting
  logic [LINKS-1:0]                  msk_link;
  logic [LINKS-1:0]                  mask_status;
  logic [LINKS-1:0][ERROR_TYPES-1:0] over;
  logic [TOTAL_BITS-1:0]             select_total;
  logic [COUNT_BITS-1:0]             select_count;

  // configuration
  logic [CYCLE_BITS-1:0] release_cycle;
  logic [DEPTH_BITS-1:0] release_depth;
  logic [BUNCH_BITS-1:0] orbit_bunch;
  logic [TOTAL_BITS-1:0] thresh_code;
  logic [TOTAL_BITS-1:0] thresh_crc;
  logic [TOTAL_BITS-1:0] thresh_bunch;
  logic [LINKS-1:0]      mask_force;
  logic [LINKS-1:0]      mask_override;
  logic [5:0]            count_link;
  logic [1:0]            count_kind;

  // top ring node, core side
  logic       reg_write;
  logic       reg_read;
  logic [7:0] reg_addr;
  logic [7:0] reg_wdata;
  logic [7:0] reg_rdata;

  // partition outputs
  logic [LINKS*WORD_BITS-1:0] rd_data;
  logic [LINKS-1:0]           rd_flag;
  logic [2*LINKS-1:0]         err_code;
  logic [LINKS-1:0]           err_crc;
  logic [LINKS-1:0]           err_bunch;
  logic [LINKS-1:0]           sts_lock;

  // ring and scan chains between nodes
  logic [GROUPS:0][RING_BITS-1:0]         ring_data;
  logic [GROUPS:0]                        ring_frame;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [GROUPS:0][GROUP_SCAN_CHAINS-1:0] scan_chain;
  /* verilator lint_on UNUSEDSIGNAL */

  reset_ctrl u_reset_ctrl (
    .core_clk         (core_clk),
    .ring_clk         (ring_clk),
    .core_rst_n       (core_rst_n),
    .ring_rst_n       (ring_rst_n),
    .group_core_reset (group_core_reset),
    .group_core_busy  (group_core_busy),
    .group_ring_reset (group_ring_reset),
    .core_reset       (core_reset),
    .core_busy        (core_busy),
    .ring_reset       (ring_reset)
  );

  bx_counter u_bx_counter (
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .orb_reset     (orb_reset),
    .orbit_bunch   (orbit_bunch),
    .cycle_next    (cycle_next),
    .seq_next      (seq_next),
    .aligned_next  (aligned_next),
    .bunch_q       (bunch_q),
    .aligned_q     (aligned_q),
    .orbit_start_q (orbit_start_q),
    .bx_cycle      (bx_cycle),
    .bx_bunch      (bx_bunch),
    .bx_seq        (bx_seq),
    .bx_clear      (bx_clear)
  );

  release_ctrl u_release_ctrl (
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .cycle_next      (cycle_next),
    .seq_next        (seq_next),
    .bunch_q         (bunch_q),
    .release_cycle   (release_cycle),
    .release_depth   (release_depth),
    .window_start    (window_start),
    .rel_read        (rel_read),
    .rel_clear       (rel_clear),
    .rel_addr        (rel_addr),
    .out_valid_early (out_valid_early),
    .out_bunch_early (out_bunch_early)
  );

  link_mask u_link_mask (
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .mask_force    (mask_force),
    .mask_override (mask_override),
    .over          (over),
    .sts_lock      (sts_lock),
    .aligned_q     (aligned_q),
    .aligned_next  (aligned_next),
    .window_start  (window_start),
    .msk_link      (msk_link),
    .mask_status   (mask_status)
  );

  error_acct u_error_acct (
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .orbit_start_q  (orbit_start_q),
    .aligned_q      (aligned_q),
    .err_code       (err_code),
    .err_crc        (err_crc),
    .err_bunch      (err_bunch),
    .thresh_code    (thresh_code),
    .thresh_crc     (thresh_crc),
    .thresh_bunch   (thresh_bunch),
    .count_link     (count_link),
    .count_kind     (count_kind),
    .over           (over),
    .select_total_q (select_total),
    .select_count_q (select_count)
  );

  top_regs u_top_regs (
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .reg_write     (reg_write),
    .reg_read      (reg_read),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .mask_status   (mask_status),
    .aligned       (aligned_q),
    .select_total  (select_total),
    .select_count  (select_count),
    .release_cycle (release_cycle),
    .release_depth (release_depth),
    .orbit_bunch   (orbit_bunch),
    .thresh_code   (thresh_code),
    .thresh_crc    (thresh_crc),
    .thresh_bunch  (thresh_bunch),
    .mask_force    (mask_force),
    .mask_override (mask_override),
    .count_link    (count_link),
    .count_kind    (count_kind)
  );

  // ring: pins, top node, then the partitions in order
  ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_data[0]),
    .ring_out_frame (ring_frame[0]),
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .core_busy      (core_busy),
    .reg_write      (reg_write),
    .reg_read       (reg_read),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata)
  );

  assign scan_chain[0] = scan_in[GROUP_SCAN_CHAINS-1:0];

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    link_group u_group (
      .core_clk       (core_clk),
      .ring_clk       (ring_clk),
      .core_reset     (group_core_reset),
      .core_busy      (group_core_busy),
      .ring_reset     (group_ring_reset),
      .lnk_data       (lnk_data[g*GROUP_RAW_BITS +: GROUP_RAW_BITS]),
      .lnk_valid      (lnk_valid[g*LINKS_PER_GROUP +: LINKS_PER_GROUP]),
      .bx_cycle       (bx_cycle),
      .bx_bunch       (bx_bunch),
      .bx_seq         (bx_seq),
      .bx_clear       (bx_clear),
      .rel_read       (rel_read),
      .rel_clear      (rel_clear),
      .rel_addr       (rel_addr),
      .msk_link       (msk_link[g*LINKS_PER_GROUP +: LINKS_PER_GROUP]),
      .rd_data        (rd_data[g*GROUP_WORD_BITS +: GROUP_WORD_BITS]),
      .rd_flag        (rd_flag[g*LINKS_PER_GROUP +: LINKS_PER_GROUP]),
      .err_code       (err_code[g*2*LINKS_PER_GROUP +: 2*LINKS_PER_GROUP]),
      .err_crc        (err_crc[g*LINKS_PER_GROUP +: LINKS_PER_GROUP]),
      .err_bunch      (err_bunch[g*LINKS_PER_GROUP +: LINKS_PER_GROUP]),
      .sts_lock       (sts_lock[g*LINKS_PER_GROUP +: LINKS_PER_GROUP]),
      .ring_in_data   (ring_data[g]),
      .ring_in_frame  (ring_frame[g]),
      .ring_out_data  (ring_data[g+1]),
      .ring_out_frame (ring_frame[g+1]),
      .scan_en        (scan_en),
      .scan_in        (scan_chain[g]),
      .scan_out       (scan_chain[g+1])
    );
  end

  assign ring_out_data = ring_data[GROUPS];
  assign ring_out_frame = ring_frame[GROUPS];

  out_stage u_out_stage (
    .core_clk    (core_clk),
    .core_reset  (core_reset),
    .scan_en     (scan_en),
    .rd_data     (rd_data),
    .rd_flag     (rd_flag),
    .valid_early (out_valid_early),
    .bunch_early (out_bunch_early),
    .out_data    (out_data),
    .out_flag    (out_flag),
    .out_bunch   (out_bunch),
    .out_valid   (out_valid)
  );

  // the chains are stitched after placement
  assign scan_out = '0;

endmodule
