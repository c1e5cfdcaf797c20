# written by generate.py in this folder
VERSION 5.8 ;
DESIGN blk ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 5 ;
    - ckbuf BUFx2_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - r1 DFFHQNx1_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - i1 INVx1_ASAP7_75t_R + PLACED ( 7000 1080 ) N ;
    - r2 DFFHQNx1_ASAP7_75t_R + PLACED ( 10000 1080 ) N ;
    - u_ram tiny_ram + PLACED ( 13000 1080 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 )
      + PLACED ( 0 2000 ) N ;
    - clk_ram + NET clk_ram + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 )
      + PLACED ( 0 4000 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 )
      + PLACED ( 0 6000 ) N ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 )
      + PLACED ( 0 8000 ) N ;
END PINS
NETS 8 ;
    - clk ( PIN clk ) ( ckbuf A ) ;
    - clk_ram ( PIN clk_ram ) ( u_ram clk ) ;
    - d ( PIN d ) ( r1 D ) ;
    - q ( PIN q ) ( r2 QN ) ;
    - ck ( ckbuf Y ) ( r1 CLK ) ( r2 CLK ) ;
    - n1 ( r1 QN ) ( i1 A ) ;
    - n2 ( i1 Y ) ( r2 D ) ( u_ram d ) ;
    - ram_q ( u_ram q ) ;
END NETS
END DESIGN
