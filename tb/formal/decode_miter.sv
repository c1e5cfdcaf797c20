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

  logic [15:0] dec_data [2];
  logic        dec_valid [2];
  logic        dec_first [2];
  logic        dec_locked [2];
  logic [1:0]  dec_errors [2];

  for (genvar k = 0; k < 2; k++) begin : g_copy
    dec_8b10b u_decode (
      .clk        (clk),
      .reset      (reset),
      .al_data    (al_data),
      .al_valid   (al_valid),
      .al_first   (al_first[k]),
      .locked     (locked),
      .dec_data   (dec_data[k]),
      .dec_valid  (dec_valid[k]),
      .dec_first  (dec_first[k]),
      .dec_locked (dec_locked[k]),
      .dec_errors (dec_errors[k])
    );
  end

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    assume (al_first[0] == al_first[1] || !locked);
    if (!started) begin
      assume (reset);
    end else begin
      assert (dec_data[0] == dec_data[1]);
      assert (dec_valid[0] == dec_valid[1]);
      assert (dec_locked[0] == dec_locked[1]);
      assert (dec_first[0] == dec_first[1] || !dec_locked[0]);
      assert (dec_errors[0] == dec_errors[1] || !dec_locked[0]);
    end
  end

endmodule
