VERSION 5.8 ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 20 ;
    - u_a.q$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_b.q$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - g_lane\[0\].u_lane.u_x.r\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - g_lane\[1\].u_lane.u_x.r\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_b.u_gate.u_icg ICGx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u_mem.u_macro ram + FIXED ( 0 0 ) N ;
    - _10_ AND2x2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _11_ INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - _12_ AND2x2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _13_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _14_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _16_ BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - rebuffer1 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - port_buffer1 BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - clkbuf_0 BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - clkbuf_1 BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - scan_en_tree_0_0 BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - FILLER_1 DECAPx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL ;
    - se + NET se + DIRECTION INPUT + USE SIGNAL ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
END PINS
END DESIGN
