// two decoders on the same words, whose frame marks may differ in words not
// locked: the decoded data, valid and lock agree, and the frame mark and the
// error count differ only in pairs not locked
module decode_miter
  import lsync_pkg::*;
(
  input logic                clk,
  input logic                reset,
  input logic [RAW_BITS-1:0] al_data,
  input logic                al_valid,
  input logic [1:0]          al_first,
  input logic                locked
);

  // each copy's ports connect by name: its inputs to the miter's, its
  // outputs to the copy's own signals
  for (genvar k = 0; k < 2; k++) begin : g_copy
    logic [15:0] dec_data;
    logic        dec_valid;
    logic        dec_first;
    logic        dec_locked;
    logic [1:0]  dec_errors;

    dec_8b10b u_decode (.*, .al_first (al_first[k]));
  end

  logic started;

  start_reset u_start (.*);

  always_comb begin
    assume (al_first[0] == al_first[1] || !locked);
    if (started) begin
      assert (g_copy[0].dec_data == g_copy[1].dec_data);
      assert (g_copy[0].dec_valid == g_copy[1].dec_valid);
      assert (g_copy[0].dec_locked == g_copy[1].dec_locked);
      assert (g_copy[0].dec_first == g_copy[1].dec_first || !g_copy[0].dec_locked);
      assert (g_copy[0].dec_errors == g_copy[1].dec_errors || !g_copy[0].dec_locked);
    end
  end

endmodule
