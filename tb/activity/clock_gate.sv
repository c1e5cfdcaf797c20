// stand-in for rtl/clock_gate.sv in activity runs: the same cell, with a
// count of the edges of clk at which the latched enable is high

// the gate has no reset pin, so the core reset is read through the bench's
// hierarchy; counting starts at its first release
`ifndef GATE_ACTIVITY_RESET
`define GATE_ACTIVITY_RESET lsync_tb.dut.core_reset
`endif

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gclk)
  );

  // activity counters
  logic   enable_latched;
  bit     reset_seen = 1'b0;
  longint open_cycles = 0;
  longint total_cycles = 0;

  always_latch begin
    if (!clk) begin
      enable_latched = enable;
    end
  end

  // the reset is sampled before this edge's update, so the first edge
  // counted is the first at which the registers act out of reset
  always @(posedge clk) begin
    if (`GATE_ACTIVITY_RESET) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      total_cycles <= total_cycles + 1;
      if (enable_latched === 1'b1) begin
        open_cycles <= open_cycles + 1;
      end
    end
  end

  final begin
    $display("GATE_ACTIVITY %m %0d %0d", open_cycles, total_cycles);
  end

endmodule
