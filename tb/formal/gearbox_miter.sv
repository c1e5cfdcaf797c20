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

  // scan shift is covered by the scan checks, so the proof holds the gates in
  // functional operation
  logic scan_en;

  assign scan_en = 1'b0;

  // each copy's ports connect by name: its inputs to the miter's, its
  // outputs to the copy's own signals
  for (genvar k = 0; k < 2; k++) begin : g_copy
    logic [WORD_BITS-1:0] word_data;
    logic                 word_valid;
    logic [2:0]           word_index;

    gearbox u_gearbox (.*, .dec_first (dec_first[k]));
  end

  logic started;

  start_reset u_start (.*);

  always_comb begin
    assume (dec_first[0] == dec_first[1] || !dec_locked);
    if (started) begin
      assert (g_copy[0].word_valid == g_copy[1].word_valid);
      if (g_copy[0].word_valid) begin
        assert (g_copy[0].word_index == g_copy[1].word_index);
        assert (g_copy[0].word_data == g_copy[1].word_data);
      end
    end
  end

endmodule
