module release_ctrl
  import lsync_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      core_reset,
  input  logic [CYCLE_BITS-1:0]     cycle_next,
  input  logic [SEQ_BITS-1:0]       seq_next,
  input  logic [BUNCH_BITS-1:0]     bunch_q,
  input  logic [CYCLE_BITS-1:0]     release_cycle,
  input  logic [DEPTH_BITS-1:0]     release_depth,
  output logic                      window_start,
  output logic                      rel_read,
  output logic                      rel_clear,
  output logic [SRAM_ADDR_BITS-1:0] rel_addr,
  output logic                      out_valid_early,
  output logic [BUNCH_BITS-1:0]     out_bunch_early
);

  localparam int WORD_INDEX_BITS = $clog2(WORDS_PER_FRAME);
  localparam int GAP_BITS = $clog2(RELEASE_GAP_MIN);
  localparam logic [GAP_BITS-1:0] GAP_READY = GAP_BITS'(RELEASE_GAP_MIN - 1);
  localparam logic [WORD_INDEX_BITS-1:0] WORD_LAST = WORD_INDEX_BITS'(WORDS_PER_FRAME - 1);

  // the output stage adds the last register of the latency
  localparam int VALID_STAGES = RELEASE_LATENCY - 1;

  logic [CYCLE_BITS-1:0]      active_cycle_q;
  logic [DEPTH_BITS-1:0]      active_depth_q;
  logic [CYCLE_BITS-1:0]      start_cycle;
  logic [DEPTH_BITS-1:0]      start_depth;
  logic [SEQ_BITS-1:0]        start_slot;
  logic                       start_hit;
  logic                       window_drop;
  logic [GAP_BITS-1:0]        gap_q;
  logic                       running_q;
  logic [WORD_INDEX_BITS-1:0] word_q;
  logic [SEQ_BITS-1:0]        window_slot_q;
  logic [DEPTH_BITS-1:0]      window_depth_q;
  logic                       clear_pending_q;
  logic [SEQ_BITS-1:0]        clear_slot_q;
  logic                       started_q;
  logic                       tag_load_q;
  logic [BUNCH_BITS:0]        tag_difference_q;
  logic [BUNCH_BITS-1:0]      tag_q;
  logic [VALID_STAGES:1]      valid_line_q;

  // active pair, copied at each edge of cycle 0
  assign start_cycle = (cycle_next == '0) ? release_cycle : active_cycle_q;
  assign start_depth = (cycle_next == '0) ? release_depth : active_depth_q;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      active_cycle_q <= '0;
      active_depth_q <= RELEASE_DEPTH_RESET;
    end else begin
      active_cycle_q <= start_cycle;
      active_depth_q <= start_depth;
    end
  end

  // window start and the gap rule
  assign start_hit = (cycle_next == start_cycle);
  assign start_slot = seq_next - SEQ_BITS'(start_depth);
  assign window_start = start_hit && gap_q == GAP_READY;
  assign window_drop = start_hit && !window_start;

  // the count runs up to GAP_READY, where a start hit is a window start and
  // clears it; the arms test gap_q and start_hit, since arms on exclusive
  // conditions are written by the equivalence reference with an x for neither
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      gap_q <= GAP_READY;
    end else if (gap_q != GAP_READY) begin
      gap_q <= gap_q + GAP_BITS'(1);
    end else if (start_hit) begin
      gap_q <= '0;
    end
  end

  // word sequence
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      running_q <= 1'b0;
      word_q <= '0;
    end else if (window_start) begin
      running_q <= 1'b1;
      word_q <= WORD_INDEX_BITS'(1);
    end else if (running_q) begin
      running_q <= (word_q != WORD_LAST);
      word_q <= word_q + WORD_INDEX_BITS'(1);
    end
  end

  always_ff @(posedge core_clk) begin
    if (window_start) begin
      window_slot_q <= start_slot;
      window_depth_q <= start_depth;
    end
  end

  // a window dropped during the reads of another has its clear sent after them
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      clear_pending_q <= 1'b0;
    end else if (window_drop && running_q) begin
      clear_pending_q <= 1'b1;
    end else if (window_drop) begin
      clear_pending_q <= clear_pending_q;
    end else if (!running_q) begin
      clear_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (window_drop && running_q) begin
      clear_slot_q <= start_slot;
    end
  end

  // release command register
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      rel_read <= 1'b0;
      rel_clear <= 1'b0;
      rel_addr <= '0;
    end else if (running_q) begin
      rel_read <= 1'b1;
      rel_clear <= 1'b0;
      rel_addr <= {window_slot_q, word_q};
    end else if (window_start) begin
      rel_read <= 1'b1;
      rel_clear <= 1'b1;
      rel_addr <= {start_slot, WORD_INDEX_BITS'(0)};
    end else if (window_drop) begin
      rel_read <= 1'b0;
      rel_clear <= 1'b1;
      rel_addr <= {start_slot, WORD_INDEX_BITS'(0)};
    end else if (clear_pending_q) begin
      rel_read <= 1'b0;
      rel_clear <= 1'b1;
      rel_addr <= {clear_slot_q, WORD_INDEX_BITS'(0)};
    end else begin
      rel_read <= 1'b0;
      rel_clear <= 1'b0;
      rel_addr <= '0;
    end
  end

  // bunch tag, from the local time of the start edge
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      started_q <= 1'b0;
      tag_load_q <= 1'b0;
    end else begin
      started_q <= window_start;
      tag_load_q <= started_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (started_q) begin
      tag_difference_q <= {1'b0, bunch_q} - (BUNCH_BITS + 1)'(window_depth_q);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      tag_q <= '0;
    end else if (tag_load_q && tag_difference_q[BUNCH_BITS]) begin
      tag_q <= tag_difference_q[BUNCH_BITS-1:0] + BUNCH_BITS'(BUNCHES_PER_ORBIT);
    end else if (tag_load_q) begin
      tag_q <= tag_difference_q[BUNCH_BITS-1:0];
    end
  end

  // valid delay line to the output stage
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      valid_line_q <= '0;
    end else begin
      valid_line_q <= {valid_line_q[VALID_STAGES-1:1], rel_read};
    end
  end

  assign out_valid_early = valid_line_q[VALID_STAGES];
  assign out_bunch_early = tag_q;

endmodule
