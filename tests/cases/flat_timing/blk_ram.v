// written by generate.py in this folder
module blk (clk, clk_ram, d, q);
 input clk;
 input clk_ram;
 input d;
 output q;
 wire ck;
 wire n1;
 wire n2;
 wire ram_q;
 BUFx2_ASAP7_75t_R ckbuf (.A(clk), .Y(ck));
 DFFHQNx1_ASAP7_75t_R r1 (.CLK(ck), .D(d), .QN(n1));
 INVx1_ASAP7_75t_R i1 (.A(n1), .Y(n2));
 DFFHQNx1_ASAP7_75t_R r2 (.CLK(ck), .D(n2), .QN(q));
 tiny_ram u_ram (.clk(clk_ram), .d(n2), .q(ram_q));
endmodule
