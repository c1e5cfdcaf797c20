VERSION 5.8 ;
SITE unit
  CLASS CORE ;
  SIZE 1.000 BY 1.000 ;
END unit
PROPERTYDEFINITIONS
  MACRO width INTEGER ;
END PROPERTYDEFINITIONS
MACRO RAM
  CLASS BLOCK ;
  SIZE 5.000 BY 4.000 ;
END RAM
MACRO TAPCELL_TEST
  CLASS CORE WELLTAP ;
  SIZE 0.500 BY 1.000 ;
END TAPCELL_TEST
MACRO WIDE
  CLASS CORE ;
  SIZE 10.000 BY 1.000 ;
END WIDE
MACRO SEVEN
  CLASS CORE ;
  SIZE 7.000 BY 1.000 ;
END SEVEN
MACRO HALF
  CLASS CORE ;
  SIZE 1.500 BY 1.000 ;
END HALF
MACRO BUF
  CLASS CORE ;
  SIZE 2.000 BY 1.000 ;
END BUF
MACRO FILLER_TEST
  CLASS CORE SPACER ;
  SIZE 1.000 BY 1.000 ;
END FILLER_TEST
END LIBRARY
