# written by generate.py in this folder
VERSION 5.8 ;
DESIGN tiny_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 5 ;
    - root BUFx4_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - t0 DFFHQNx1_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - u_blk0 blk + PLACED ( 7000 1080 ) N ;
    - u_blk1 blk + PLACED ( 10000 1080 ) N ;
    - t1 DFFHQNx1_ASAP7_75t_R + PLACED ( 13000 1080 ) N ;
END COMPONENTS
PINS 3 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 )
      + PLACED ( 0 2000 ) N ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 )
      + PLACED ( 0 4000 ) N ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 )
      + PLACED ( 0 6000 ) N ;
END PINS
NETS 7 ;
    - core_clk ( PIN core_clk ) ( root A ) ;
    - din ( PIN din ) ( t0 D ) ;
    - dout ( PIN dout ) ( t1 QN ) ;
    - ck ( root Y ) ( t0 CLK ) ( u_blk0 clk ) ( u_blk1 clk ) ( t1 CLK ) ;
    - a ( t0 QN ) ( u_blk0 d ) ;
    - b ( u_blk0 q ) ( u_blk1 d ) ;
    - c ( u_blk1 q ) ( t1 D ) ;
END NETS
END DESIGN
