module part (clk,
    scan_en,
    d,
    q,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input d;
 output q;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire n_q0;
 wire n_q1;
 wire n_q2;
 wire n_q3;
 wire n_inv;
 wire n_buf;
 wire n_f;
 wire gclk;
 wire se_buf;

 BUFx2_ASAP7_75t_SL se_tree_0 (.A(scan_en),
    .Y(se_buf));
 ICGx1_ASAP7_75t_L gate_0 (.CLK(clk),
    .ENA(1'b0),
    .SE(se_buf),
    .GCLK(gclk));
 SDFHx1_ASAP7_75t_L r0 (.CLK(clk),
    .D(d),
    .SE(se_buf),
    .SI(scan_in[0]),
    .QN(n_q0));
 INVx1_ASAP7_75t_R stitch_inv (.A(n_q0),
    .Y(n_inv));
 SDFHx1_ASAP7_75t_R r1 (.CLK(gclk),
    .D(n_f),
    .SE(se_buf),
    .SI(n_inv),
    .QN(n_q1));
 NAND2xp33_ASAP7_75t_R logic_0 (.A(n_q0),
    .B(n_q1),
    .Y(n_f));
 SDFHx1_ASAP7_75t_SL r2 (.CLK(clk),
    .D(n_q1),
    .SE(se_buf),
    .SI(n_q1),
    .QN(n_q2));
 BUFx2_ASAP7_75t_SL stitch_buf (.A(scan_in[1]),
    .Y(n_buf));
 SDFHx1_ASAP7_75t_R r3 (.CLK(clk),
    .D(n_q2),
    .SE(se_buf),
    .SI(n_buf),
    .QN(n_q3));
 TAPCELL_ASAP7_75t_L tap_0 ();
 assign q = n_q2;
 assign scan_out[0] = n_q2;
 assign scan_out[1] = n_q3;
endmodule
