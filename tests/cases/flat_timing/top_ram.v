// written by generate.py in this folder
module tiny_top (core_clk, din, dout);
 input core_clk;
 input din;
 output dout;
 wire ck;
 wire ck_ram;
 wire a;
 wire b;
 wire c;
 BUFx4_ASAP7_75t_R root (.A(core_clk), .Y(ck));
 BUFx4_ASAP7_75t_R ram_root (.A(core_clk), .Y(ck_ram));
 DFFHQNx1_ASAP7_75t_R t0 (.CLK(ck), .D(din), .QN(a));
 blk u_blk0 (.clk(ck), .clk_ram(ck_ram), .d(a), .q(b));
 blk u_blk1 (.clk(ck), .clk_ram(ck_ram), .d(b), .q(c));
 DFFHQNx1_ASAP7_75t_R t1 (.CLK(ck), .D(c), .QN(dout));
endmodule
