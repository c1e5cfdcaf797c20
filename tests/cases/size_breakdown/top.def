VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 6 ;
    - g_group\[0\].u_group grp + FIXED ( 0 0 ) N ;
    - g_group\[1\].u_group grp + FIXED ( 0 0 ) N ;
    - u_top.r$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - q_reg$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _1_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( u_top.r$_DFF_P_ CLK ) ( g_group\[0\].u_group clk ) ( g_group\[1\].u_group clk ) ;
    - q ( u_top.r$_DFF_P_ QN ) ( _1_ A ) ( q_reg$_DFF_P_ D ) ;
    - n1 ( _1_ Y ) ( g_group\[0\].u_group din ) ( g_group\[1\].u_group din ) ;
    - dout ( g_group\[0\].u_group dout ) ( PIN dout ) ;
END NETS
END DESIGN
