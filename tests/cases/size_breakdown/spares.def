VERSION 5.8 ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 23 ;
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
    - spare_0_tie TIELOx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - spare_0_0 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - spare_0_1 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL ;
    - se + NET se + DIRECTION INPUT + USE SIGNAL ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
END PINS
NETS 19 ;
    - clk ( PIN clk ) ( clkbuf_0 A ) + USE CLOCK ;
    - clk_0 ( clkbuf_0 Y ) ( clkbuf_1 A ) ( u_a.q$_DFF_P_ CLK ) ( u_b.q$_DFF_P_ CLK ) + USE CLOCK ;
    - clk_1 ( clkbuf_1 Y ) ( g_lane\[0\].u_lane.u_x.r\[0\]$_DFF_P_ CLK ) ( g_lane\[1\].u_lane.u_x.r\[0\]$_DFF_P_ CLK )
      ( u_mem.u_macro clk ) ( u_b.u_gate.u_icg CLK ) + USE CLOCK ;
    - se ( PIN se ) ( scan_en_tree_0_0 A ) ;
    - se_0 ( scan_en_tree_0_0 Y ) ( u_a.q$_DFF_P_ SE ) ( u_b.q$_DFF_P_ SE ) ( g_lane\[0\].u_lane.u_x.r\[0\]$_DFF_P_ SE )
      ( g_lane\[1\].u_lane.u_x.r\[0\]$_DFF_P_ SE ) ( u_b.u_gate.u_icg SE ) ;
    - din ( PIN din ) ( port_buffer1 A ) ( _16_ A ) ;
    - din_0 ( port_buffer1 Y ) ( _10_ B ) ;
    - mem_out ( u_mem.u_macro dout ) ( u_a.q$_DFF_P_ D ) ;
    - a_q ( u_a.q$_DFF_P_ QN ) ( _10_ A ) ( _12_ A ) ( _14_ A ) + USE SIGNAL
      + ROUTED M2 ( 100 100 ) ( 200 * ) ;
    - n10 ( _10_ Y ) ( rebuffer1 A ) ;
    - n10_0 ( rebuffer1 Y ) ( u_b.q$_DFF_P_ D ) ;
    - b_q ( u_b.q$_DFF_P_ QN ) ( _11_ A ) ( _12_ B ) ;
    - n11 ( _11_ Y ) ( g_lane\[0\].u_lane.u_x.r\[0\]$_DFF_P_ D ) ;
    - n12 ( _12_ Y ) ( g_lane\[1\].u_lane.u_x.r\[0\]$_DFF_P_ D ) ( u_mem.u_macro din ) ;
    - n14 ( _14_ Y ) ( u_b.u_gate.u_icg ENA ) ;
    - c_q ( g_lane\[1\].u_lane.u_x.r\[0\]$_DFF_P_ QN ) ( _13_ A ) ;
    - n13 ( _13_ Y ) ( hold1 A ) ;
    - dout ( hold1 Y ) ( PIN dout ) ;
    - spare_0_low ( spare_0_tie L ) ( spare_0_0 A ) ( spare_0_1 CLK ) ( spare_0_1 D ) ( spare_0_1 SE )
      ( spare_0_1 SI ) ;
END NETS
END DESIGN
