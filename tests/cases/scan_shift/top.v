module tiny_top (core_clk,
    ring_clk,
    scan_en,
    din,
    dout,
    scan_in,
    scan_out);
 input core_clk;
 input ring_clk;
 input scan_en;
 input din;
 output dout;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire t_q0;
 wire t_q1;
 wire t_q2;
 wire p0_q;
 wire p1_q;
 wire [1:0] p0_so;
 wire [1:0] p1_so;
 wire clk_buf;

 BUFx2_ASAP7_75t_L clock_0 (.A(core_clk),
    .Y(clk_buf));
 part \g_part[0].u_part  (.clk(clk_buf),
    .scan_en(scan_en),
    .d(din),
    .q(p0_q),
    .scan_in({scan_in[1],
    scan_in[0]}),
    .scan_out({p0_so[1],
    p0_so[0]}));
 part \g_part[1].u_part  (.clk(clk_buf),
    .scan_en(scan_en),
    .d(p0_q),
    .q(p1_q),
    .scan_in({p0_so[1],
    p0_so[0]}),
    .scan_out({p1_so[1],
    p1_so[0]}));
 SDFHx1_ASAP7_75t_R t0 (.CLK(clk_buf),
    .D(p1_q),
    .SE(scan_en),
    .SI(p1_so[0]),
    .QN(t_q0));
 SDFHx1_ASAP7_75t_L t1 (.CLK(ring_clk),
    .D(t_q0),
    .SE(scan_en),
    .SI(p1_so[1]),
    .QN(t_q1));
 SDFHx1_ASAP7_75t_L t2 (.CLK(clk_buf),
    .D(t_q1),
    .SE(scan_en),
    .SI(scan_in[2]),
    .QN(t_q2));
 assign dout = t_q2;
 assign scan_out[0] = t_q0;
 assign scan_out[1] = t_q1;
 assign scan_out[2] = t_q2;
endmodule
