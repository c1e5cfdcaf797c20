module error_lane
  import lsync_pkg::*;
(
  input  logic                                   core_clk,
  input  logic                                   core_reset,
  input  logic                                   scan_en,
  input  logic                                   orbit_start,
  input  logic                                   aligned,
  input  logic [1:0]                             err_code,
  input  logic                                   err_crc,
  input  logic                                   err_bunch,
  input  logic [ERROR_TYPES-1:0][TOTAL_BITS-1:0] threshold,
  output logic [ERROR_TYPES-1:0][COUNT_BITS-1:0] count_q,
  output logic [ERROR_TYPES-1:0][TOTAL_BITS-1:0] total_q,
  output logic [ERROR_TYPES-1:0]                 over_q
);

  localparam int KIND_CODE = 0;
  localparam int KIND_CRC = 1;
  localparam int KIND_BUNCH = 2;

  logic [1:0]                                         code_q;
  logic                                               crc_q;
  logic                                               bunch_q;
  logic [ERROR_TYPES-1:0][1:0]                        errors;
  logic [ERROR_TYPES-1:0][COUNT_BITS:0]               count_sum;
  logic [ERROR_TYPES-1:0][HISTORY_ORBITS-1:0][COUNT_BITS-1:0] history_q;
  logic [$clog2(HISTORY_ORBITS)-1:0]                  written_q;
  logic                                               last_written;
  logic [ERROR_TYPES-1:0][COUNT_BITS-1:0]             entry_before_last;
  logic [ERROR_TYPES-1:0][COUNT_BITS-1:0]             entry_last;
  logic [ERROR_TYPES-1:0][COUNT_BITS-1:0]             held_last;
  logic [ERROR_TYPES-1:0][COUNT_BITS-1:0]             leaving;
  logic                                               history_clk;
  logic                                               lane_reset_q;
  logic                                               lane_orbit_q;
  logic                                               lane_aligned_q;

  // local copies of the shared controls, which would otherwise fan out to
  // every counter bit of 48 lanes from one register
  always_ff @(posedge core_clk) begin
    lane_reset_q <= core_reset;
    lane_orbit_q <= orbit_start;
    lane_aligned_q <= aligned;
  end

  // input register
  always_ff @(posedge core_clk) begin
    if (lane_reset_q) begin
      code_q <= '0;
      crc_q <= 1'b0;
      bunch_q <= 1'b0;
    end else begin
      code_q <= err_code;
      crc_q <= err_crc;
      bunch_q <= err_bunch;
    end
  end

  assign errors[KIND_CODE] = code_q;
  assign errors[KIND_CRC] = {1'b0, crc_q};
  assign errors[KIND_BUNCH] = {1'b0, bunch_q && lane_aligned_q};

  // history clock, running once an orbit and through the reset
  clock_gate u_history_gate (
    .clk     (core_clk),
    .enable  (lane_orbit_q || lane_reset_q),
    .scan_en (scan_en),
    .gclk    (history_clk)
  );

  // history entries written since core reset, up to HISTORY_ORBITS - 1
  always_ff @(posedge history_clk) begin
    if (lane_reset_q) begin
      written_q <= '0;
    end else if (!last_written) begin
      written_q <= written_q + 1'b1;
    end
  end

  assign last_written = (written_q == $bits(written_q)'(HISTORY_ORBITS - 1));

  // count clock, running for an error, the orbit start and the reset
  logic count_load;
  logic count_clk;

  assign count_load = lane_reset_q || lane_orbit_q || errors != '0;

  clock_gate u_count_gate (
    .clk     (core_clk),
    .enable  (count_load),
    .scan_en (scan_en),
    .gclk    (count_clk)
  );

  for (genvar k = 0; k < ERROR_TYPES; k++) begin : g_kind

    // count of the current orbit
    assign count_sum[k] = {1'b0, count_q[k]} + (COUNT_BITS + 1)'(errors[k]);

    always_ff @(posedge count_clk) begin
      if (!scan_en && !lane_reset_q) begin
        count_clock_open : assert (count_load);
      end
      if (lane_reset_q) begin
        count_q[k] <= '0;
      end else if (lane_orbit_q) begin
        count_q[k] <= COUNT_BITS'(errors[k]);
      end else if (count_sum[k][COUNT_BITS]) begin
        count_q[k] <= '1;
      end else begin
        count_q[k] <= count_sum[k][COUNT_BITS-1:0];
      end
    end

    // history and running total
    // the history has no reset, so the last entry holds 0 until an entry
    // written after core reset moves into it, and the total never subtracts
    // an entry from before the reset
    // odd entries are held inverted, so that each entry loads the one before
    // it from that flip-flop's inverted output: the scan flip-flops have no
    // true output, and a shift in one polarity takes an inverter a bit
    always_ff @(posedge history_clk) begin
      history_q[k][0] <= count_q[k];
      for (int entry = 1; entry < HISTORY_ORBITS - 1; entry++) begin
        history_q[k][entry] <= ~history_q[k][entry-1];
      end
      history_q[k][HISTORY_ORBITS-1] <= held_last[k];
    end

    assign entry_before_last[k] = (HISTORY_ORBITS % 2 == 1) ? ~history_q[k][HISTORY_ORBITS-2] : history_q[k][HISTORY_ORBITS-2];
    assign entry_last[k] = entry_before_last[k] & {COUNT_BITS{last_written && !lane_reset_q}};
    assign held_last[k] = (HISTORY_ORBITS % 2 == 0) ? ~entry_last[k] : entry_last[k];
    assign leaving[k] = (HISTORY_ORBITS % 2 == 0) ? ~history_q[k][HISTORY_ORBITS-1] : history_q[k][HISTORY_ORBITS-1];

    always_ff @(posedge history_clk) begin
      if (lane_reset_q) begin
        total_q[k] <= '0;
      end else begin
        total_q[k] <= total_q[k] + TOTAL_BITS'(count_q[k]) - TOTAL_BITS'(leaving[k]);
      end
    end

    always_ff @(posedge core_clk) begin
      if (lane_reset_q) begin
        over_q[k] <= 1'b0;
      end else begin
        over_q[k] <= (total_q[k] > threshold[k]);
      end
    end

  end

  // count window: an error report or the orbit start
  always_ff @(posedge core_clk) begin
    if (!lane_reset_q) begin
      count_gate_window : assert (!count_load || lane_orbit_q || code_q != '0 || crc_q || (bunch_q && lane_aligned_q));
    end
  end

endmodule
