module frame_check
  import lsync_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic [15:0]           dec_data,
  input  logic                  dec_valid,
  input  logic                  dec_first,
  input  logic                  dec_locked,
  input  logic [BUNCH_BITS-1:0] arrival_bunch,
  input  logic [OFFSET_BITS-1:0]  offset,
  output logic                  err_crc,
  output logic                  err_bunch
);

  // crc-32 over two bytes a cycle
  // each bit of the next state is the parity of a fixed set of state and data bits, so the
  // update is built from a tap table that is computed once from the serial reflected step.
  localparam int CRC_INPUTS = 48;

  function automatic logic [31:0][CRC_INPUTS-1:0] crc_taps();
    logic [31:0][CRC_INPUTS-1:0] taps;
    logic [31:0]                 state;
    logic [15:0]                 data;
    logic                        feedback;
    for (int j = 0; j < CRC_INPUTS; j++) begin
      state = (j < 32) ? (32'd1 << j) : 32'd0;
      data = (j >= 32) ? (16'd1 << (j - 32)) : 16'd0;
      for (int b = 0; b < 16; b++) begin
        feedback = state[0] ^ data[b];
        state = state >> 1;
        if (feedback) begin
          state = state ^ CRC_POLY;
        end
      end
      for (int i = 0; i < 32; i++) begin
        taps[i][j] = state[i];
      end
    end
    return taps;
  endfunction

  localparam logic [31:0][CRC_INPUTS-1:0] CRC_TAPS = crc_taps();

  logic [31:0] crc;
  logic [31:0] crc_start;
  logic [31:0] crc_next;

  assign crc_start = dec_first ? CRC_PRESET : crc;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      crc_next[i] = ^({dec_data, crc_start} & CRC_TAPS[i]);
    end
  end

  // frame position
  logic       start;
  logic       active;
  logic [4:0] pair;
  logic       crc_pair;
  logic       frame_end;

  assign start = dec_valid && dec_first && dec_locked;
  assign crc_pair = pair < 5'(CRC_PAIRS);
  assign frame_end = active && dec_valid && pair == 5'(FRAME_PAIRS - 1);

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
      active <= !frame_end;
      pair <= pair + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start || (active && dec_valid && crc_pair)) begin
      crc <= crc_next;
    end
  end

  // received crc and bunch count
  logic [15:0]           crc_low;
  logic [7:0]            bunch_low;
  logic [3:0]            bunch_high;
  logic [BUNCH_BITS-1:0] bunch_received;

  always_ff @(posedge clk) begin
    if (active && dec_valid && pair == 5'(CRC_PAIRS)) begin
      crc_low <= dec_data;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      bunch_low <= dec_data[15:8];
    end
    if (active && dec_valid && pair == 5'd1) begin
      bunch_high <= dec_data[3:0];
    end
  end

  assign bunch_received = {bunch_high, bunch_low};

  // expected bunch count: arrival bunch plus offset, wrapped into the orbit
  logic [BUNCH_BITS-1:0] arrival_bunch_q;
  logic                  start_q;
  logic                  sum_valid;
  logic signed [13:0]    bunch_sum;
  logic [BUNCH_BITS-1:0] bunch_expected;

  always_ff @(posedge clk) begin
    if (start) begin
      arrival_bunch_q <= arrival_bunch;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      start_q <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      start_q <= start;
      sum_valid <= start_q;
    end
  end

  always_ff @(posedge clk) begin
    if (start_q) begin
      bunch_sum <= $signed({2'b00, arrival_bunch_q}) + $signed({{(14 - OFFSET_BITS){offset[OFFSET_BITS-1]}}, offset});
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      if (bunch_sum[13]) begin
        bunch_expected <= BUNCH_BITS'(bunch_sum + 14'(BUNCHES_PER_ORBIT));
      end else if (bunch_sum >= 14'(BUNCHES_PER_ORBIT)) begin
        bunch_expected <= BUNCH_BITS'(bunch_sum - 14'(BUNCHES_PER_ORBIT));
      end else begin
        bunch_expected <= BUNCH_BITS'(bunch_sum);
      end
    end
  end

  // frame end
  always_ff @(posedge clk) begin
    if (reset) begin
      err_crc <= 1'b0;
      err_bunch <= 1'b0;
    end else begin
      err_crc <= frame_end && dec_locked && ~crc != {dec_data, crc_low};
      err_bunch <= frame_end && dec_locked && bunch_received != bunch_expected;
    end
  end

endmodule
