# Written for this case: the partition's outline and a few of its pins, all on the east edge.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tfm_part
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 866.88 BY 1084.86 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 866.16 776.06 866.88 776.26 ;
    END
  END clk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 866.16 780.1 866.88 780.3 ;
    END
  END rst_n
  PIN smp_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 866.16 790.14 866.88 790.34 ;
    END
  END smp_valid
  PIN psum_valid[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 866.16 1010.22 866.88 1010.42 ;
    END
  END psum_valid[0]
END tfm_part

END LIBRARY
