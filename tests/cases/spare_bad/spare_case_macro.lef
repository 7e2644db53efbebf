VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO spare_case_macro
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100 BY 40 ;
  PIN A_CLK
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 49.76 39.5 50.24 40 ;
    END
  END A_CLK
END spare_case_macro

END LIBRARY
