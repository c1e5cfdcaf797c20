module group_regs
  import lsync_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        reset,
  input  logic                                        reg_write,
  input  logic [7:0]                                  reg_addr,
  // the offsets take the low six bits of a write
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]                                  reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]                                  reg_rdata,
  input  logic [LINKS_PER_GROUP-1:0]                  lock_status,
  input  logic [LINKS_PER_GROUP-1:0]                  frame_stored,
  input  logic [CYCLE_BITS-1:0]                       bx_cycle,
  output logic [LINKS_PER_GROUP-1:0][OFFSET_BITS-1:0] offset
);

  // offsets
  always_ff @(posedge clk) begin
    for (int k = 0; k < LINKS_PER_GROUP; k++) begin
      if (reset) begin
        offset[k] <= '0;
      end else if (reg_write && reg_addr == GROUP_REG_OFFSET + 8'(k)) begin
        offset[k] <= reg_wdata[OFFSET_BITS-1:0];
      end
    end
  end

  // arrival phase
  // the bx input register holds the time of the acceptance edge two cycles after it, so the
  // strobe is delayed to meet it.
  logic [LINKS_PER_GROUP-1:0]                 stored_delay [2];
  logic [LINKS_PER_GROUP-1:0][CYCLE_BITS-1:0] arrival_phase;

  always_ff @(posedge clk) begin
    if (reset) begin
      stored_delay[0] <= '0;
      stored_delay[1] <= '0;
    end else begin
      stored_delay[0] <= frame_stored;
      stored_delay[1] <= stored_delay[0];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LINKS_PER_GROUP; k++) begin
      if (reset) begin
        arrival_phase[k] <= ARRIVAL_PHASE_RESET;
      end else if (stored_delay[1][k]) begin
        arrival_phase[k] <= bx_cycle;
      end
    end
  end

  // read data
  always_comb begin
    reg_rdata = '0;
    for (int k = 0; k < LINKS_PER_GROUP; k++) begin
      if (reg_addr == GROUP_REG_OFFSET + 8'(k)) begin
        reg_rdata = 8'(offset[k]);
      end
      if (reg_addr == GROUP_REG_ARRIVAL_PHASE + 8'(k)) begin
        reg_rdata = 8'(arrival_phase[k]);
      end
    end
    if (reg_addr == GROUP_REG_LOCK_STATUS) begin
      reg_rdata = 8'(lock_status);
    end
  end

endmodule
