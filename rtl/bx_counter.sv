module bx_counter
  import lsync_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_reset,
  input  logic                  orb_reset,
  input  logic [BUNCH_BITS-1:0] orbit_bunch,
  output logic [CYCLE_BITS-1:0] cycle_next,
  output logic [SEQ_BITS-1:0]   seq_next,
  output logic                  aligned_next,
  output logic [BUNCH_BITS-1:0] bunch_q,
  output logic                  aligned_q,
  output logic                  orbit_start_q,
  output logic [CYCLE_BITS-1:0] bx_cycle,
  output logic [BUNCH_BITS-1:0] bx_bunch,
  output logic [SEQ_BITS-1:0]   bx_seq,
  output logic                  bx_clear
);

  localparam logic [CYCLE_BITS-1:0] CYCLE_LAST = CYCLE_BITS'(CYCLES_PER_BX - 1);
  localparam logic [BUNCH_BITS-1:0] BUNCH_LAST = BUNCH_BITS'(BUNCHES_PER_ORBIT - 1);

  logic [CYCLE_BITS-1:0] cycle_q;
  logic [SEQ_BITS-1:0]   seq_q;
  logic                  orb_reset_q;
  logic                  bx_last;
  logic [BUNCH_BITS-1:0] bunch_next;
  logic                  orbit_start_next;
  logic                  phase_move_next;
  logic                  phase_move_q;

  // pin register
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      orb_reset_q <= 1'b0;
    end else begin
      orb_reset_q <= orb_reset;
    end
  end

  // next local time
  assign bx_last = (cycle_q == CYCLE_LAST);

  always_comb begin
    cycle_next = cycle_q + CYCLE_BITS'(1);
    bunch_next = bunch_q;
    seq_next = seq_q;
    orbit_start_next = 1'b0;
    phase_move_next = 1'b0;
    if (orb_reset_q) begin
      cycle_next = '0;
      bunch_next = orbit_bunch;
      seq_next = seq_q + SEQ_BITS'(1);
      orbit_start_next = 1'b1;
      phase_move_next = !bx_last;
    end else if (bx_last) begin
      cycle_next = '0;
      bunch_next = (bunch_q == BUNCH_LAST) ? '0 : bunch_q + BUNCH_BITS'(1);
      seq_next = seq_q + SEQ_BITS'(1);
      orbit_start_next = (bunch_q == BUNCH_LAST);
    end
  end

  assign aligned_next = aligned_q || orb_reset_q;

  // counter register, holding the local time of the link samples of this edge
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      cycle_q <= '0;
      bunch_q <= '0;
      seq_q <= '0;
      aligned_q <= 1'b0;
      orbit_start_q <= 1'b0;
      phase_move_q <= 1'b0;
    end else begin
      cycle_q <= cycle_next;
      bunch_q <= bunch_next;
      seq_q <= seq_next;
      aligned_q <= aligned_next;
      orbit_start_q <= orbit_start_next;
      phase_move_q <= phase_move_next;
    end
  end

  // broadcast register
  always_ff @(posedge core_clk) begin
    bx_cycle <= cycle_q;
    bx_bunch <= bunch_q;
    bx_seq <= seq_q;
    bx_clear <= phase_move_q;
  end

endmodule
