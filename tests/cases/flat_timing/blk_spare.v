// written by generate.py in this folder
module blk (clk, d, q);
 input clk;
 input d;
 output q;
 wire ck;
 wire n1;
 wire n2;
 wire \u_spare.y[0] ;
 BUFx2_ASAP7_75t_R ckbuf (.A(clk), .Y(ck));
 DFFHQNx1_ASAP7_75t_R r1 (.CLK(ck), .D(d), .QN(n1));
 INVx1_ASAP7_75t_R i1 (.A(n1), .Y(n2));
 DFFHQNx1_ASAP7_75t_R r2 (.CLK(ck), .D(n2), .QN(q));
 INVx1_ASAP7_75t_R \u_spare.inv[0]  (.A(n1), .Y(\u_spare.y[0] ));
 INVx1_ASAP7_75t_R u_open (.A(n1));
endmodule
