module gearbox
  import lsync_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic [15:0]          dec_data,
  input  logic                 dec_valid,
  input  logic                 dec_first,
  input  logic                 dec_locked,
  input  logic                 scan_en,
  output logic [WORD_BITS-1:0] word_data,
  output logic                 word_valid,
  output logic [2:0]           word_index
);

  // pair position in the frame
  // a word is only built while the link is locked, so a frame cut by a loss of lock
  // delivers no further words.
  logic       start;
  logic       active;
  logic [4:0] pair;
  logic       take;
  logic [4:0] place;

  assign start = dec_valid && dec_first && dec_locked;
  assign take = start || (active && dec_valid && dec_locked);
  assign place = start ? 5'd0 : pair;

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      pair <= '0;
    end else if (start) begin
      active <= 1'b1;
      pair <= 5'd1;
    end else if (!dec_locked) begin
      active <= 1'b0;
    end else if (active && dec_valid) begin
      active <= pair != 5'(FRAME_PAIRS - 1);
      pair <= pair + 5'd1;
    end
  end

  // word assembly
  // the data slices are written on every valid pair, because only word_valid needs the lock
  logic [3:0] slice_load;
  logic [3:0] slice_clk;

  for (genvar k = 0; k < 4; k++) begin : g_slice
    assign slice_load[k] = dec_valid && (dec_first ? k == 0 : pair[1:0] == 2'(k));

    clock_gate u_gate (
      .clk     (clk),
      .enable  (slice_load[k]),
      .scan_en (scan_en),
      .gclk    (slice_clk[k])
    );

    always_ff @(posedge slice_clk[k]) begin
      word_data[16*k +: 16] <= dec_data;
      if (!scan_en && !reset) begin
        slice_clock_open : assert (slice_load[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      word_index <= place[4:2];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= take && place[1:0] == 2'd3;
    end
  end

  // slice window: one slice a valid pair, the first pair of a frame into slice 0
  always_ff @(posedge clk) begin
    if (!reset) begin
      slice_gate_window : assert ((slice_load & (slice_load - 4'd1)) == '0 && (slice_load == '0 || dec_valid)
                                  && (!(dec_valid && dec_first) || slice_load[0]));
    end
  end

endmodule
