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
  input  logic                  scan_en,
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

  // the preset's share of the first cycle is a constant, so dec_first selects it after the
  // state's parity trees rather than in front of them
  function automatic logic [31:0] preset_part();
    logic [31:0] part;
    for (int i = 0; i < 32; i++) begin
      part[i] = ^(CRC_PRESET & CRC_TAPS[i][31:0]);
    end
    return part;
  endfunction

  localparam logic [31:0] CRC_PRESET_PART = preset_part();

  logic [31:0] crc;
  logic [31:0] state_part;
  logic [31:0] data_part;
  logic [31:0] crc_next;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      state_part[i] = ^(crc & CRC_TAPS[i][31:0]);
      data_part[i] = ^(dec_data & CRC_TAPS[i][CRC_INPUTS-1:32]);
    end
  end

  assign crc_next = data_part ^ (dec_first ? CRC_PRESET_PART : state_part);

  // frame position
  logic       start;
  logic       active;
  logic [4:0] pair;
  logic       crc_pair;
  logic       frame_end;
  logic [3:0] step;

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

  // per-frame register clocks
  // the registers loaded at the frame start, with the received crc and
  // each step of the expected bunch count, are banks of their own
  logic       crc_low_load;
  logic       first_clk;
  logic       crc_low_clk;
  logic [3:0] step_clk;

  assign crc_low_load = active && dec_valid && pair == 5'(CRC_PAIRS);

  clock_gate u_first_gate (
    .clk     (clk),
    .enable  (start),
    .scan_en (scan_en),
    .gclk    (first_clk)
  );

  clock_gate u_crc_low_gate (
    .clk     (clk),
    .enable  (crc_low_load),
    .scan_en (scan_en),
    .gclk    (crc_low_clk)
  );

  for (genvar k = 0; k < 4; k++) begin : g_step
    clock_gate u_gate (
      .clk     (clk),
      .enable  (step[k]),
      .scan_en (scan_en),
      .gclk    (step_clk[k])
    );
  end

  // received crc and bunch count
  logic [15:0]           crc_low;
  logic [7:0]            bunch_low;
  logic [3:0]            bunch_high;
  logic [BUNCH_BITS-1:0] bunch_received;

  always_ff @(posedge crc_low_clk) begin
    crc_low <= dec_data;
    if (!scan_en && !reset) begin
      crc_low_clock_open : assert (crc_low_load);
    end
  end

  always_ff @(posedge first_clk) begin
    bunch_low <= dec_data[15:8];
    if (!scan_en && !reset) begin
      first_clock_open : assert (start);
    end
  end

  always_ff @(posedge clk) begin
    if (active && dec_valid && pair == 5'd1) begin
      bunch_high <= dec_data[3:0];
    end
  end

  assign bunch_received = {bunch_high, bunch_low};

  // expected bunch count
  // the arrival bunch plus the offset is built in short steps, low six bits first, and then
  // wrapped into the orbit; every step ends long before the frame does.
  logic [BUNCH_BITS-1:0]  arrival_bunch_q;
  logic [OFFSET_BITS-1:0] arrival_offset;
  logic signed [7:0]      low_sum;
  logic signed [13:0]     bunch_sum;
  logic signed [7:0]      high_sum;
  logic [BUNCH_BITS-1:0]  bunch_same;
  logic [BUNCH_BITS-1:0]  bunch_up;
  logic [BUNCH_BITS-1:0]  bunch_down;
  logic                   sum_negative;
  logic                   sum_over;
  logic [BUNCH_BITS-1:0]  bunch_expected;

  always_ff @(posedge first_clk) begin
    arrival_bunch_q <= arrival_bunch;
    arrival_offset <= offset;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      step <= '0;
    end else begin
      step <= {step[2:0], start};
    end
  end

  always_ff @(posedge step_clk[0]) begin
    if (!scan_en && !reset) begin
      step_0_clock_open : assert (step[0]);
    end
    low_sum <= $signed({2'b00, arrival_bunch_q[5:0]}) + $signed({{(8 - OFFSET_BITS){arrival_offset[OFFSET_BITS-1]}}, arrival_offset});
  end

  assign high_sum = $signed({2'b00, arrival_bunch_q[BUNCH_BITS-1:6]}) + $signed({{6{low_sum[7]}}, low_sum[7:6]});

  always_ff @(posedge step_clk[1]) begin
    bunch_sum <= {high_sum, low_sum[5:0]};
    if (!scan_en && !reset) begin
      step_1_clock_open : assert (step[1]);
    end
  end

  always_ff @(posedge step_clk[2]) begin
    if (!scan_en && !reset) begin
      step_2_clock_open : assert (step[2]);
    end
    bunch_same <= BUNCH_BITS'(bunch_sum);
    bunch_up <= BUNCH_BITS'(bunch_sum + 14'(BUNCHES_PER_ORBIT));
    bunch_down <= BUNCH_BITS'(bunch_sum - 14'(BUNCHES_PER_ORBIT));
    sum_negative <= bunch_sum[13];
    sum_over <= !bunch_sum[13] && bunch_sum[12:0] >= 13'(BUNCHES_PER_ORBIT);
  end

  always_ff @(posedge step_clk[3]) begin
    if (!scan_en && !reset) begin
      step_3_clock_open : assert (step[3]);
    end
    if (sum_negative) begin
      bunch_expected <= bunch_up;
    end else if (sum_over) begin
      bunch_expected <= bunch_down;
    end else begin
      bunch_expected <= bunch_same;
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

  // gate windows: the frame start, its crc pair, and the four cycles after the start
  always_ff @(posedge clk) begin
    if (!reset) begin
      first_gate_window : assert (!start || (dec_valid && dec_first && dec_locked));
      crc_low_gate_window : assert (!crc_low_load || (dec_valid && pair == 5'(CRC_PAIRS)));
      step_0_gate_window : assert (!step[0] || $past(start, 1));
      step_1_gate_window : assert (!step[1] || $past(start, 2));
      step_2_gate_window : assert (!step[2] || $past(start, 3));
      step_3_gate_window : assert (!step[3] || $past(start, 4));
    end
  end

endmodule
