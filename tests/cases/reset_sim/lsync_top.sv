module lsync_top
  import lsync_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       ring_clk,
  input  logic                       core_rst_n,
  input  logic                       ring_rst_n,
  input  logic [LINKS*RAW_BITS-1:0]  lnk_data,
  input  logic [LINKS-1:0]           lnk_valid,
  input  logic                       orb_reset,
  output logic [LINKS*WORD_BITS-1:0] out_data,
  output logic [LINKS-1:0]           out_flag,
  output logic [BUNCH_BITS-1:0]      out_bunch,
  output logic                       out_valid,
  input  logic [RING_BITS-1:0]       ring_in_data,
  input  logic                       ring_in_frame,
  output logic [RING_BITS-1:0]       ring_out_data,
  output logic                       ring_out_frame,
  input  logic                       scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  logic [1:0] core_sync;
  logic [1:0] ring_sync;
  logic       core_reset;
  logic       ring_reset;

  always_ff @(posedge core_clk) core_sync <= {core_sync[0], core_rst_n};
  always_ff @(posedge ring_clk) ring_sync <= {ring_sync[0], ring_rst_n};
  assign core_reset = !core_sync[1];
  assign ring_reset = !ring_sync[1];

  // partition outputs
  logic [LINKS-1:0]   rd_flag;
  logic [LINKS-1:0]   sts_lock;
  logic [2*LINKS-1:0] err_code;
  logic [LINKS-1:0]   err_crc;
  logic [LINKS-1:0]   err_bunch;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      rd_flag <= '1;
      sts_lock <= '0;
      err_code <= '0;
      err_crc <= '0;
      err_bunch <= '0;
      out_flag <= '1;
      out_valid <= 1'b0;
    end else begin
      rd_flag <= ~sts_lock;
      sts_lock <= sts_lock | lnk_valid;
      err_code <= '0;
      err_crc <= lnk_valid;
      err_bunch <= lnk_valid;
      out_flag <= rd_flag;
      out_valid <= orb_reset;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_frame <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_frame <= ring_in_frame;
      ring_out_data <= ring_in_data;
    end
  end

  assign out_data = '0;
  assign out_bunch = '0;
  assign scan_out = '0;

endmodule
