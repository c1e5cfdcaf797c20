module top_regs
  import lsync_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_reset,
  input  logic                  reg_write,
  input  logic                  reg_read,
  input  logic [7:0]            reg_addr,
  input  logic [7:0]            reg_wdata,
  output logic [7:0]            reg_rdata,
  input  logic [LINKS-1:0]      mask_status,
  input  logic                  aligned,
  input  logic [TOTAL_BITS-1:0] select_total,
  input  logic [COUNT_BITS-1:0] select_count,
  output logic [CYCLE_BITS-1:0] release_cycle,
  output logic [DEPTH_BITS-1:0] release_depth,
  output logic [BUNCH_BITS-1:0] orbit_bunch,
  output logic [TOTAL_BITS-1:0] thresh_code,
  output logic [TOTAL_BITS-1:0] thresh_crc,
  output logic [TOTAL_BITS-1:0] thresh_bunch,
  output logic [LINKS-1:0]      mask_force,
  output logic [LINKS-1:0]      mask_override,
  output logic [5:0]            count_link,
  output logic [1:0]            count_kind
);

  localparam int MASK_BYTES = LINKS / 8;

  logic [TOTAL_BITS-9:0] snapshot_total_q;
  logic [COUNT_BITS-1:0] snapshot_count_q;
  logic [7:0]            read_value;

  // configuration
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      release_cycle <= '0;
      release_depth <= RELEASE_DEPTH_RESET;
      orbit_bunch <= '0;
      thresh_code <= THRESH_RESET;
      thresh_crc <= THRESH_RESET;
      thresh_bunch <= THRESH_RESET;
      mask_force <= '0;
      mask_override <= '0;
      count_link <= '0;
      count_kind <= '0;
    end else if (reg_write) begin
      case (reg_addr)
        ADDR_RELEASE_CYCLE: release_cycle <= reg_wdata[CYCLE_BITS-1:0];
        ADDR_RELEASE_DEPTH: release_depth <= reg_wdata[DEPTH_BITS-1:0];
        ADDR_ORBIT_BUNCH_LO: orbit_bunch[7:0] <= reg_wdata;
        ADDR_ORBIT_BUNCH_HI: orbit_bunch[BUNCH_BITS-1:8] <= reg_wdata[BUNCH_BITS-9:0];
        ADDR_THRESH_CODE: thresh_code[7:0] <= reg_wdata;
        ADDR_THRESH_CODE + 8'd1: thresh_code[TOTAL_BITS-1:8] <= reg_wdata[TOTAL_BITS-9:0];
        ADDR_THRESH_CRC: thresh_crc[7:0] <= reg_wdata;
        ADDR_THRESH_CRC + 8'd1: thresh_crc[TOTAL_BITS-1:8] <= reg_wdata[TOTAL_BITS-9:0];
        ADDR_THRESH_BUNCH: thresh_bunch[7:0] <= reg_wdata;
        ADDR_THRESH_BUNCH + 8'd1: thresh_bunch[TOTAL_BITS-1:8] <= reg_wdata[TOTAL_BITS-9:0];
        ADDR_COUNT_LINK: count_link <= reg_wdata[5:0];
        ADDR_COUNT_KIND: count_kind <= reg_wdata[1:0];
        default: ;
      endcase
      for (int k = 0; k < MASK_BYTES; k++) begin
        if (reg_addr == ADDR_MASK_FORCE + 8'(k)) begin
          mask_force[8*k +: 8] <= reg_wdata;
        end
        if (reg_addr == ADDR_MASK_OVERRIDE + 8'(k)) begin
          mask_override[8*k +: 8] <= reg_wdata;
        end
      end
    end
  end

  // counter snapshot, taken by the fetch of the low total byte
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      snapshot_total_q <= '0;
      snapshot_count_q <= '0;
    end else if (reg_read && reg_addr == ADDR_COUNT_TOTAL_LO) begin
      snapshot_total_q <= select_total[TOTAL_BITS-1:8];
      snapshot_count_q <= select_count;
    end
  end

  // read multiplexer
  always_comb begin
    read_value = '0;
    case (reg_addr)
      ADDR_RELEASE_CYCLE: read_value = 8'(release_cycle);
      ADDR_RELEASE_DEPTH: read_value = 8'(release_depth);
      ADDR_ORBIT_BUNCH_LO: read_value = orbit_bunch[7:0];
      ADDR_ORBIT_BUNCH_HI: read_value = 8'(orbit_bunch[BUNCH_BITS-1:8]);
      ADDR_THRESH_CODE: read_value = thresh_code[7:0];
      ADDR_THRESH_CODE + 8'd1: read_value = 8'(thresh_code[TOTAL_BITS-1:8]);
      ADDR_THRESH_CRC: read_value = thresh_crc[7:0];
      ADDR_THRESH_CRC + 8'd1: read_value = 8'(thresh_crc[TOTAL_BITS-1:8]);
      ADDR_THRESH_BUNCH: read_value = thresh_bunch[7:0];
      ADDR_THRESH_BUNCH + 8'd1: read_value = 8'(thresh_bunch[TOTAL_BITS-1:8]);
      ADDR_STATUS: read_value = 8'(aligned);
      ADDR_COUNT_LINK: read_value = 8'(count_link);
      ADDR_COUNT_KIND: read_value = 8'(count_kind);
      ADDR_COUNT_TOTAL_LO: read_value = select_total[7:0];
      ADDR_COUNT_TOTAL_HI: read_value = 8'(snapshot_total_q);
      ADDR_COUNT_ORBIT: read_value = snapshot_count_q;
      default: read_value = '0;
    endcase
    for (int k = 0; k < MASK_BYTES; k++) begin
      if (reg_addr == ADDR_MASK_FORCE + 8'(k)) begin
        read_value = mask_force[8*k +: 8];
      end
      if (reg_addr == ADDR_MASK_OVERRIDE + 8'(k)) begin
        read_value = mask_override[8*k +: 8];
      end
      if (reg_addr == ADDR_MASK_STATUS + 8'(k)) begin
        read_value = mask_status[8*k +: 8];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    reg_rdata <= read_value;
  end

endmodule
