module reset_ctrl
  import lsync_pkg::*;
(
  input  logic core_clk,
  input  logic ring_clk,
  input  logic core_rst_n,
  input  logic ring_rst_n,
  output logic group_core_reset,
  output logic group_core_busy,
  output logic group_ring_reset,
  output logic core_reset,
  output logic core_busy,
  output logic ring_reset
);

  // the warning line ends two registers early, because the source and the
  // port register of each partition (or its copy in the top) follow it
  localparam int WARN_STAGES = CORE_RESET_WARN_CYCLES - 2;

  logic                 core_rst_sync_n;
  logic                 ring_rst_sync_n;
  logic [WARN_STAGES-1:0] warn_line_q;

  // synchronizers
  sync_cell u_sync_core (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_rst_sync_n)
  );

  sync_cell u_sync_ring (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_rst_sync_n)
  );

  // warning line: a shift register rather than a counter, so that it fills
  // with ones from any power-up state, unknown states of a four-state
  // simulation included
  always_ff @(posedge core_clk) begin
    if (core_rst_sync_n) begin
      warn_line_q <= '0;
    end else begin
      warn_line_q <= {warn_line_q[WARN_STAGES-2:0], 1'b1};
    end
  end

  // core sources
  always_ff @(posedge core_clk) begin
    group_core_reset <= !core_rst_sync_n && warn_line_q[WARN_STAGES-1];
    group_core_busy <= !core_rst_sync_n || group_core_reset;
  end

  // copies for the top, matching the partition port registers
  always_ff @(posedge core_clk) begin
    core_reset <= group_core_reset;
    core_busy <= group_core_busy;
  end

  // ring source and its copy for the top
  always_ff @(posedge ring_clk) begin
    group_ring_reset <= !ring_rst_sync_n;
    ring_reset <= group_ring_reset;
  end

endmodule
