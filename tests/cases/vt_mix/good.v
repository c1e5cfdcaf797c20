module vt_good (a, y);
 input a;
 output y;
 wire n1;
 wire n2;
 INVx2_ASAP7_75t_L u0 (.A(a),
    .Y(n1));
 INVx2_ASAP7_75t_L u1 (.A(n1),
    .Y(n2));
 BUFx4f_ASAP7_75t_R u2 (.A(n2),
    .Y(y));
 TAPCELL_ASAP7_75t_L tap_0 ();
endmodule
