module link_rx
  import lsync_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic [RAW_BITS-1:0] lnk_data,
  input  logic                lnk_valid,
  output logic [RAW_BITS-1:0] rx_data,
  output logic                rx_valid
);

  always_ff @(posedge clk) begin
    rx_data <= lnk_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rx_valid <= 1'b0;
    end else begin
      rx_valid <= lnk_valid;
    end
  end

endmodule
