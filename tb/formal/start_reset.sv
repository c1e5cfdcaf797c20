// the start of every miter: reset in the first cycle, and the checks from
// the second on
module start_reset (
  input  logic clk,
  input  logic reset,
  output logic started
);

  logic started_q = 1'b0;

  always_ff @(posedge clk) begin
    started_q <= 1'b1;
  end

  assign started = started_q;

  always_comb begin
    if (!started_q) assume (reset);
  end

endmodule
