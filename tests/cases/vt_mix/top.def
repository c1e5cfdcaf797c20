VERSION 5.8 ;
DESIGN vt_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 4 ;
    - g_group\[0\].u_group block + FIXED ( 1000 1000 ) N ;
    - g_group\[1\].u_group block + FIXED ( 1000 20000 ) N ;
    - u0 BUFx4f_ASAP7_75t_SL + PLACED ( 30000 540 ) N ;
    - u1 BUFx4f_ASAP7_75t_SL + PLACED ( 30200 540 ) N ;
END COMPONENTS
END DESIGN
