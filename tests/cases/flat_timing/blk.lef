# written by generate.py in this folder
VERSION 5.8 ;
BUSBITCHARS "[]" ;
MACRO blk
  CLASS BLOCK ;
  SIZE 2.000 BY 2.160 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 0.200 0.100 0.300 ;
    END
  END clk
  PIN d
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 0.700 0.100 0.800 ;
    END
  END d
  PIN q
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.200 0.100 1.300 ;
    END
  END q
END blk
END LIBRARY
