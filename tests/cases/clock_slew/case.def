VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slew_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 4 ;
    - root BUFx24_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - leaf BUFx12f_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
    - flop_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 9000 1080 ) N ;
    - flop_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 9000 2160 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 1200 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 5000 ) N ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 20000 5000 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( root A ) ;
    - trunk ( root Y ) ( leaf A ) ;
    - leaf_net ( leaf Y ) ( flop_0 CLK ) ( flop_1 CLK ) ;
    - d ( PIN d ) ( flop_0 D ) ( flop_1 D ) ;
    - q ( PIN q ) ( flop_0 QN ) ;
END NETS
END DESIGN
