#!/usr/bin/env python3
# writes netlist.v in this folder: a gate-level top of six one-link partitions
# in the kit's cells, with the ports of lsync_pkg.sv in this folder; every
# output register is cleared by its synchronized reset
from pathlib import Path

FOLDER = Path(__file__).resolve().parent
FLOP = "DFFHQNx1_ASAP7_75t_R"

# a register whose QN is 0 once reset has been high and then falls: its D is the
# inverted reset, so it holds 1 in reset, and the INV after it gives the output
partition = """module link_group (core_clk, core_reset, rd_flag, sts_lock, err_code, err_crc, err_bunch);
 input core_clk;
 input core_reset;
 output [0:0] rd_flag;
 output [0:0] sts_lock;
 output [1:0] err_code;
 output [0:0] err_crc;
 output [0:0] err_bunch;
 wire run;
 wire flag_q;
 wire lock_q;
 wire code0_q;
 wire code1_q;
 wire crc_q;
 wire bunch_q;
 INVx1_ASAP7_75t_R reset_inv (.A(core_reset), .Y(run));
 DFFHQNx1_ASAP7_75t_R flag_reg (.CLK(core_clk), .D(core_reset), .QN(flag_q));
 INVx1_ASAP7_75t_R flag_out (.A(flag_q), .Y(rd_flag[0]));
 DFFHQNx1_ASAP7_75t_R lock_reg (.CLK(core_clk), .D(run), .QN(lock_q));
 BUFx2_ASAP7_75t_R lock_out (.A(lock_q), .Y(sts_lock[0]));
 DFFHQNx1_ASAP7_75t_R code0_reg (.CLK(core_clk), .D(run), .QN(code0_q));
 BUFx2_ASAP7_75t_R code0_out (.A(code0_q), .Y(err_code[0]));
 DFFHQNx1_ASAP7_75t_R code1_reg (.CLK(core_clk), .D(run), .QN(code1_q));
 BUFx2_ASAP7_75t_R code1_out (.A(code1_q), .Y(err_code[1]));
 DFFHQNx1_ASAP7_75t_R crc_reg (.CLK(core_clk), .D(run), .QN(crc_q));
 BUFx2_ASAP7_75t_R crc_out (.A(crc_q), .Y(err_crc[0]));
 DFFHQNx1_ASAP7_75t_R bunch_reg (.CLK(core_clk), .D(run), .QN(bunch_q));
 BUFx2_ASAP7_75t_R bunch_out (.A(bunch_q), .Y(err_bunch[0]));
endmodule
"""

lines = ["module lsync_top (core_clk, ring_clk, core_rst_n, ring_rst_n, lnk_data, lnk_valid, orb_reset, out_data,",
         "    out_flag, out_bunch, out_valid, ring_in_data, ring_in_frame, ring_out_data, ring_out_frame, scan_en,",
         "    scan_in, scan_out);",
         " input core_clk;", " input ring_clk;", " input core_rst_n;", " input ring_rst_n;",
         " input [5:0] lnk_data;", " input [5:0] lnk_valid;", " input orb_reset;", " output [5:0] out_data;",
         " output [5:0] out_flag;", " output [0:0] out_bunch;", " output out_valid;", " input [0:0] ring_in_data;",
         " input ring_in_frame;", " output [0:0] ring_out_data;", " output ring_out_frame;", " input scan_en;",
         " input [0:0] scan_in;", " output [0:0] scan_out;",
         " wire core_sync1;", " wire core_sync2;", " wire core_reset;", " wire ring_sync1;", " wire ring_sync2;",
         " wire ring_reset;", " wire [5:0] flag;",
         f" {FLOP} core_sync1_reg (.CLK(core_clk), .D(core_rst_n), .QN(core_sync1));",
         f" {FLOP} core_sync2_reg (.CLK(core_clk), .D(core_sync1), .QN(core_sync2));",
         " INVx1_ASAP7_75t_R core_reset_inv (.A(core_sync2), .Y(core_reset));",
         f" {FLOP} ring_sync1_reg (.CLK(ring_clk), .D(ring_rst_n), .QN(ring_sync1));",
         f" {FLOP} ring_sync2_reg (.CLK(ring_clk), .D(ring_sync1), .QN(ring_sync2));",
         " INVx1_ASAP7_75t_R ring_reset_inv (.A(ring_sync2), .Y(ring_reset));"]
for group in range(6):
    lines += [f" wire [0:0] lock_{group};", f" wire [1:0] code_{group};", f" wire [0:0] crc_{group};",
              f" wire [0:0] bunch_{group};",
              f" link_group \\g_group[{group}].u_group  (.core_clk(core_clk), .core_reset(core_reset), "
              f".rd_flag(flag[{group}]), .sts_lock(lock_{group}), .err_code(code_{group}), .err_crc(crc_{group}), "
              f".err_bunch(bunch_{group}));",
              f" BUFx2_ASAP7_75t_R flag_out_{group} (.A(flag[{group}]), .Y(out_flag[{group}]));"]
lines += [f" {FLOP} valid_reg (.CLK(core_clk), .D(core_sync2), .QN(out_valid));",
          f" {FLOP} frame_reg (.CLK(ring_clk), .D(ring_sync2), .QN(ring_out_frame));",
          f" {FLOP} data_reg (.CLK(ring_clk), .D(ring_sync2), .QN(ring_out_data[0]));",
          " assign out_data = 6'b000000;", " assign out_bunch = 1'b0;", " assign scan_out = 1'b0;", "endmodule"]

(FOLDER / "netlist.v").write_text("// written by generate.py in this folder\n" + partition + "\n".join(lines) + "\n")
