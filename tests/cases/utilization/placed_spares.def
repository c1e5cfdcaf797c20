# written by generate.py in this folder
VERSION 5.8 ;
DESIGN util ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 14000 14000 ) ;
ROW ROW_0 unit 2000 2000 N DO 10 BY 1 STEP 1000 0 ;
ROW ROW_1 unit 2000 3000 FS DO 10 BY 1 STEP 1000 0 ;
ROW ROW_2 unit 2000 4000 N DO 10 BY 1 STEP 1000 0 ;
ROW ROW_3 unit 2000 5000 FS DO 10 BY 1 STEP 1000 0 ;
ROW ROW_4 unit 2000 6000 N DO 10 BY 1 STEP 1000 0 ;
ROW ROW_5 unit 2000 7000 FS DO 10 BY 1 STEP 1000 0 ;
ROW ROW_6 unit 2000 8000 N DO 10 BY 1 STEP 1000 0 ;
ROW ROW_7 unit 2000 9000 FS DO 10 BY 1 STEP 1000 0 ;
ROW ROW_8 unit 2000 10000 N DO 10 BY 1 STEP 1000 0 ;
ROW ROW_9 unit 2000 11000 FS DO 10 BY 1 STEP 1000 0 ;
COMPONENTS 21 ;
    - ram RAM + PLACED ( 2000 2000 ) N ;
    - tap_0 TAPCELL_TEST + PLACED ( 2000 2000 ) N ;
    - tap_1 TAPCELL_TEST + PLACED ( 2000 2000 ) N ;
    - tap_2 TAPCELL_TEST + PLACED ( 2000 2000 ) N ;
    - tap_3 TAPCELL_TEST + PLACED ( 2000 2000 ) N ;
    - tap_4 TAPCELL_TEST + PLACED ( 2000 2000 ) N ;
    - tap_5 TAPCELL_TEST + PLACED ( 2000 2000 ) N ;
    - tap_6 TAPCELL_TEST + PLACED ( 2000 2000 ) N ;
    - tap_7 TAPCELL_TEST + PLACED ( 2000 2000 ) N ;
    - tap_8 TAPCELL_TEST + PLACED ( 2000 2000 ) N ;
    - tap_9 TAPCELL_TEST + PLACED ( 2000 2000 ) N ;
    - wide_0 WIDE + PLACED ( 2000 2000 ) N ;
    - wide_1 WIDE + PLACED ( 2000 2000 ) N ;
    - wide_2 WIDE + PLACED ( 2000 2000 ) N ;
    - seven SEVEN + PLACED ( 2000 2000 ) N ;
    - buf_0 BUF + PLACED ( 2000 2000 ) N ;
    - buf_1 BUF + PLACED ( 2000 2000 ) N ;
    - buf_2 BUF + PLACED ( 2000 2000 ) N ;
    - spare_0_tie HALF + PLACED ( 2000 2000 ) N ;
    - spare_0_0 BUF + PLACED ( 2000 2000 ) N ;
    - spare_1_0_A_tie HALF + PLACED ( 2000 2000 ) N ;
END COMPONENTS
END DESIGN
