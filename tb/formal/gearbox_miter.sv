// two gearboxes whose frame marks may differ in pairs not locked: they give
// the same words, each with the same index and data
module gearbox_miter
  import lsync_pkg::*;
(
  input logic        clk,
  input logic        reset,
  input logic [15:0] dec_data,
  input logic        dec_valid,
  input logic [1:0]  dec_first,
  input logic        dec_locked
);

  logic [WORD_BITS-1:0] word_data [2];
  logic                 word_valid [2];
  logic [2:0]           word_index [2];

  for (genvar k = 0; k < 2; k++) begin : g_copy
    gearbox u_gearbox (
      .clk        (clk),
      .reset      (reset),
      .dec_data   (dec_data),
      .dec_valid  (dec_valid),
      .dec_first  (dec_first[k]),
      .dec_locked (dec_locked),
      .word_data  (word_data[k]),
      .word_valid (word_valid[k]),
      .word_index (word_index[k])
    );
  end

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    assume (dec_first[0] == dec_first[1] || !dec_locked);
    if (!started) begin
      assume (reset);
    end else begin
      assert (word_valid[0] == word_valid[1]);
      if (word_valid[0]) begin
        assert (word_index[0] == word_index[1]);
        assert (word_data[0] == word_data[1]);
      end
    end
  end

endmodule
