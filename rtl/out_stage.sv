module out_stage
  import lsync_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            core_reset,
  input  logic [LINKS*WORD_BITS-1:0]      rd_data,
  input  logic [LINKS-1:0]                rd_flag,
  input  logic                            valid_early,
  input  logic [BUNCH_BITS-1:0]           bunch_early,
  output logic [LINKS*WORD_BITS-1:0]      out_data,
  output logic [LINKS-1:0]                out_flag,
  output logic [BUNCH_BITS-1:0]           out_bunch,
  output logic                            out_valid
);

  // the reset clears a window cut short, whose last word is still in the partitions' output registers
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      out_data <= '0;
      out_flag <= '0;
      out_bunch <= '0;
      out_valid <= 1'b0;
    end else begin
      out_data <= rd_data;
      out_flag <= rd_flag;
      out_bunch <= valid_early ? bunch_early : '0;
      out_valid <= valid_early;
    end
  end

endmodule
