module out_stage
  import lsync_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            core_reset,
  input  logic                            scan_en,
  input  logic [LINKS*WORD_BITS-1:0]      rd_data,
  input  logic [LINKS-1:0]                rd_flag,
  input  logic                            valid_early,
  input  logic [BUNCH_BITS-1:0]           bunch_early,
  output logic [LINKS*WORD_BITS-1:0]      out_data,
  output logic [LINKS-1:0]                out_flag,
  output logic [BUNCH_BITS-1:0]           out_bunch,
  output logic                            out_valid
);

  // output clocks
  // the registers open on the window's cycles, on the cycle after it, which
  // loads the zeros, and on the reset
  logic             out_load;
  logic [LINKS-1:0] link_clk;
  logic             bunch_clk;

  assign out_load = valid_early || out_valid || core_reset;

  for (genvar k = 0; k < LINKS; k++) begin : g_link
    clock_gate u_gate (
      .clk     (core_clk),
      .enable  (out_load),
      .scan_en (scan_en),
      .gclk    (link_clk[k])
    );

    // the reset clears a window cut short, whose last word is still in the partitions' output registers
    always_ff @(posedge link_clk[k]) begin
      if (core_reset) begin
        out_data[WORD_BITS*k +: WORD_BITS] <= '0;
        out_flag[k] <= 1'b0;
      end else begin
        out_data[WORD_BITS*k +: WORD_BITS] <= rd_data[WORD_BITS*k +: WORD_BITS];
        out_flag[k] <= rd_flag[k];
      end
      if (!scan_en && !core_reset) begin
        link_clock_open : assert (out_load);
      end
    end
  end

  clock_gate u_bunch_gate (
    .clk     (core_clk),
    .enable  (out_load),
    .scan_en (scan_en),
    .gclk    (bunch_clk)
  );

  always_ff @(posedge bunch_clk) begin
    if (core_reset) begin
      out_bunch <= '0;
      out_valid <= 1'b0;
    end else begin
      out_bunch <= valid_early ? bunch_early : '0;
      out_valid <= valid_early;
    end
    if (!scan_en && !core_reset) begin
      bunch_clock_open : assert (out_load);
    end
  end

  // output window: a valid cycle or the one after it; each gated clock above
  // rises only after its enable, so a gate tied open fails there
  always_ff @(posedge core_clk) begin
    if (!core_reset && !$past(core_reset)) begin
      out_gate_window : assert (!$past(out_load) || out_valid || $past(out_valid));
    end
  end

endmodule
