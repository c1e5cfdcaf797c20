// the error lane against its form with the history cleared by core reset:
// from the first core reset on, both give the same counts, totals and flags
module history_miter
  import lsync_pkg::*;
(
  input logic                                   core_clk,
  input logic                                   core_reset,
  input logic                                   scan_en,
  input logic                                   orbit_start,
  input logic                                   aligned,
  input logic [1:0]                             err_code,
  input logic                                   err_crc,
  input logic                                   err_bunch,
  input logic [ERROR_TYPES-1:0][TOTAL_BITS-1:0] threshold
);

  logic [ERROR_TYPES-1:0][COUNT_BITS-1:0] count_q [2];
  logic [ERROR_TYPES-1:0][TOTAL_BITS-1:0] total_q [2];
  logic [ERROR_TYPES-1:0]                 over_q [2];

  error_lane_cleared u_cleared (
    .core_clk    (core_clk),
    .core_reset  (core_reset),
    .scan_en     (scan_en),
    .orbit_start (orbit_start),
    .aligned     (aligned),
    .err_code    (err_code),
    .err_crc     (err_crc),
    .err_bunch   (err_bunch),
    .threshold   (threshold),
    .count_q     (count_q[0]),
    .total_q     (total_q[0]),
    .over_q      (over_q[0])
  );

  error_lane u_lane (
    .core_clk    (core_clk),
    .core_reset  (core_reset),
    .scan_en     (scan_en),
    .orbit_start (orbit_start),
    .aligned     (aligned),
    .err_code    (err_code),
    .err_crc     (err_crc),
    .err_bunch   (err_bunch),
    .threshold   (threshold),
    .count_q     (count_q[1]),
    .total_q     (total_q[1]),
    .over_q      (over_q[1])
  );

  // core reset at the first edge; the lanes' registers take it at the second
  logic [1:0] edges_q = '0;

  always_ff @(posedge core_clk) begin
    if (edges_q != 2'd2) begin
      edges_q <= edges_q + 2'd1;
    end
  end

  always_comb begin
    if (edges_q == 2'd0) begin
      assume (core_reset);
    end else if (edges_q == 2'd2) begin
      assert (count_q[0] == count_q[1]);
      assert (total_q[0] == total_q[1]);
      assert (over_q[0] == over_q[1]);
    end
  end

  // lemmas on the histories, which let the proof close; the controls leave
  // them out, so that their counterexamples end at the outputs
`ifndef OUTPUTS_ONLY
  always_comb begin
    if (edges_q == 2'd2) begin
      assert (u_cleared.lane_reset_q == u_lane.lane_reset_q);
      assert (u_cleared.lane_orbit_q == u_lane.lane_orbit_q);
      assert (u_cleared.lane_aligned_q == u_lane.lane_aligned_q);
      assert (u_cleared.code_q == u_lane.code_q);
      assert (u_cleared.crc_q == u_lane.crc_q);
      assert (u_cleared.bunch_q == u_lane.bunch_q);
      assert (u_cleared.u_history_gate.u_icg.open_q == u_lane.u_history_gate.u_icg.open_q);
      for (int k = 0; k < ERROR_TYPES; k++) begin
        for (int i = 0; i < HISTORY_ORBITS - 1; i++) begin
          assert (u_cleared.history_q[k][i] == (i < u_lane.written_q ? (i % 2 == 1 ? ~u_lane.history_q[k][i] : u_lane.history_q[k][i]) : '0));
        end
        assert (u_cleared.history_q[k][HISTORY_ORBITS-1] == u_lane.leaving[k]);
      end
    end
  end
`endif

endmodule
