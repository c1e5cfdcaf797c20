VERSION 5.8 ;
DESIGN vt_spares_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 15 ;
    - tap_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 540 540 ) N ;
    - u0 INVx2_ASAP7_75t_L + PLACED ( 1000 540 ) N ;
    - u1 INVx2_ASAP7_75t_L + PLACED ( 1200 540 ) N ;
    - u2 NAND2xp5_ASAP7_75t_L + PLACED ( 1400 540 ) N ;
    - u3 BUFx4f_ASAP7_75t_SL + PLACED ( 1600 540 ) N ;
    - u4 SDFHx1_ASAP7_75t_R + PLACED ( 1800 540 ) N ;
    - u5 SDFHx2_ASAP7_75t_R + PLACED ( 2800 540 ) N ;
    - u6 AND2x2_ASAP7_75t_SL + PLACED ( 3800 540 ) N ;
    - u7 XOR2xp5_ASAP7_75t_SL + PLACED ( 4000 540 ) N ;
    - ram_0 fakeram_256x64 + FIXED ( 5000 5000 ) N ;
    - fill_0 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 4400 540 ) N ;
    - spare_0_tie TIELOx1_ASAP7_75t_L + PLACED ( 5000 810 ) N ;
    - spare_0_0 INVx1_ASAP7_75t_L + PLACED ( 5200 810 ) N ;
    - spare_0_1 NAND2x1_ASAP7_75t_L + PLACED ( 5400 810 ) N ;
    - spare_0_2 SDFHx1_ASAP7_75t_L + PLACED ( 5800 810 ) N ;
END COMPONENTS
END DESIGN
