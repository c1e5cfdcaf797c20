module link_mask
  import lsync_pkg::*;
(
  input  logic                               core_clk,
  input  logic                               core_reset,
  input  logic [LINKS-1:0]                   mask_force,
  input  logic [LINKS-1:0]                   mask_override,
  input  logic [LINKS-1:0][ERROR_TYPES-1:0]  over,
  input  logic [LINKS-1:0]                   sts_lock,
  input  logic                               aligned_q,
  input  logic                               aligned_next,
  input  logic                               window_start,
  output logic [LINKS-1:0]                   msk_link,
  output logic [LINKS-1:0]                   mask_status
);

  logic [LINKS-1:0] lock_q;
  logic [LINKS-1:0] link_mask_q;

  // lock input register
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      lock_q <= '0;
    end else begin
      lock_q <= sts_lock;
    end
  end

  // per-link terms
  always_ff @(posedge core_clk) begin
    for (int i = 0; i < LINKS; i++) begin
      link_mask_q[i] <= mask_force[i] || (|over[i] && !mask_override[i]) || !lock_q[i];
    end
  end

  assign mask_status = link_mask_q | {LINKS{!aligned_q}};

  // window mask, taken with the first read
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      msk_link <= '1;
    end else if (window_start) begin
      msk_link <= link_mask_q | {LINKS{!aligned_next}};
    end
  end

endmodule
