# written by generate.py in this folder
VERSION 5.8 ;
DESIGN blk ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 6 ;
    - ckbuf BUFx2_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - r1 DFFHQNx1_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - i1 INVx1_ASAP7_75t_R + PLACED ( 7000 1080 ) N ;
    - r2 DFFHQNx1_ASAP7_75t_R + PLACED ( 10000 1080 ) N ;
    - u_spare.inv\[0\] INVx1_ASAP7_75t_R + PLACED ( 13000 1080 ) N ;
    - u_open INVx1_ASAP7_75t_R + PLACED ( 16000 1080 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 )
      + PLACED ( 0 2000 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 )
      + PLACED ( 0 4000 ) N ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 )
      + PLACED ( 0 6000 ) N ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( ckbuf A ) ;
    - d ( PIN d ) ( r1 D ) ;
    - q ( PIN q ) ( r2 QN ) ;
    - ck ( ckbuf Y ) ( r1 CLK ) ( r2 CLK ) ;
    - n1 ( r1 QN ) ( i1 A ) ( u_spare.inv\[0\] A ) ( u_open A ) ;
    - n2 ( i1 Y ) ( r2 D ) ;
    - u_spare.y\[0\] ( u_spare.inv\[0\] Y ) ;
END NETS
END DESIGN
