module error_acct
  import lsync_pkg::*;
(
  input  logic                               core_clk,
  input  logic                               core_reset,
  input  logic                               scan_en,
  input  logic                               orbit_start_q,
  input  logic                               aligned_q,
  input  logic [2*LINKS-1:0]                 err_code,
  input  logic [LINKS-1:0]                   err_crc,
  input  logic [LINKS-1:0]                   err_bunch,
  input  logic [TOTAL_BITS-1:0]              thresh_code,
  input  logic [TOTAL_BITS-1:0]              thresh_crc,
  input  logic [TOTAL_BITS-1:0]              thresh_bunch,
  input  logic [5:0]                         count_link,
  input  logic [1:0]                         count_kind,
  output logic [LINKS-1:0][ERROR_TYPES-1:0]  over,
  output logic [TOTAL_BITS-1:0]              select_total_q,
  output logic [COUNT_BITS-1:0]              select_count_q
);

  // errors reach the lanes ERROR_DELAY + 1 edges after their link sample,
  // so the orbit start and the aligned bit are delayed to match; the last
  // of those registers sits in each lane
  localparam int TIME_STAGES = ERROR_DELAY;
  localparam int BLOCK_LINKS = 8;
  localparam int BLOCKS = (LINKS + BLOCK_LINKS - 1) / BLOCK_LINKS;

  logic [TIME_STAGES-1:0]                            orbit_line_q;
  logic [TIME_STAGES-1:0]                            aligned_line_q;
  logic [ERROR_TYPES-1:0][TOTAL_BITS-1:0]            threshold;
  logic [LINKS-1:0][ERROR_TYPES-1:0][COUNT_BITS-1:0] count;
  logic [LINKS-1:0][ERROR_TYPES-1:0][TOTAL_BITS-1:0] total;
  logic [BLOCKS-1:0][TOTAL_BITS-1:0]                 block_total_q;
  logic [BLOCKS-1:0][COUNT_BITS-1:0]                 block_count_q;
  logic [BLOCKS-1:0][2:0]                            block_link_q;
  logic [BLOCKS-1:0][1:0]                            block_kind_q;
  logic [2:0]                                        block_select_q;
  logic [2:0]                                        block_select_next_q;

  // time alignment with the error reports
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      orbit_line_q <= '0;
      aligned_line_q <= '0;
    end else begin
      orbit_line_q <= {orbit_line_q[TIME_STAGES-2:0], orbit_start_q};
      aligned_line_q <= {aligned_line_q[TIME_STAGES-2:0], aligned_q};
    end
  end

  assign threshold[0] = thresh_code;
  assign threshold[1] = thresh_crc;
  assign threshold[2] = thresh_bunch;

  // lanes
  for (genvar i = 0; i < LINKS; i++) begin : g_lane
    error_lane u_lane (
      .core_clk    (core_clk),
      .core_reset  (core_reset),
      .scan_en     (scan_en),
      .orbit_start (orbit_line_q[TIME_STAGES-1]),
      .aligned     (aligned_line_q[TIME_STAGES-1]),
      .err_code    (err_code[2*i +: 2]),
      .err_crc     (err_crc[i]),
      .err_bunch   (err_bunch[i]),
      .threshold   (threshold),
      .count_q     (count[i]),
      .total_q     (total[i]),
      .over_q      (over[i])
    );
  end

  // readout select, copied beside each block because the lanes span the
  // whole strip; a ring fetch comes many core cycles after a select write
  always_ff @(posedge core_clk) begin
    for (int b = 0; b < BLOCKS; b++) begin
      block_link_q[b] <= count_link[2:0];
      block_kind_q[b] <= count_kind;
    end
    block_select_next_q <= count_link[5:3];
  end

  // readout, first within blocks of eight links, then across blocks; each
  // kind is read by its own constant index, so no read passes the three
  // kinds and a kind of 3 reads 0
  always_ff @(posedge core_clk) begin
    for (int b = 0; b < BLOCKS; b++) begin
      block_total_q[b] <= '0;
      block_count_q[b] <= '0;
      for (int j = 0; j < BLOCK_LINKS; j++) begin
        for (int k = 0; k < ERROR_TYPES; k++) begin
          if (b * BLOCK_LINKS + j < LINKS && block_link_q[b] == 3'(j) && block_kind_q[b] == 2'(k)) begin
            block_total_q[b] <= total[b * BLOCK_LINKS + j][k];
            block_count_q[b] <= count[b * BLOCK_LINKS + j][k];
          end
        end
      end
    end
    block_select_q <= block_select_next_q;
  end

  always_ff @(posedge core_clk) begin
    select_total_q <= '0;
    select_count_q <= '0;
    for (int b = 0; b < BLOCKS; b++) begin
      if (block_select_q == 3'(b)) begin
        select_total_q <= block_total_q[b];
        select_count_q <= block_count_q[b];
      end
    end
  end

endmodule
