VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bomet_tfm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3400000 2409720 ) ;
ROW ROW_0 CoreSite 880320 3780 N DO 3400 BY 1 STEP 480 0 ;
ROW ROW_581 CoreSite 880320 2199960 FS DO 3400 BY 1 STEP 480 0 ;
COMPONENTS 9 ;
    - u_adc rxadc16 + FIXED ( 1425000 0 ) N ;
    - u_img0.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 1028540 3780 ) E ;
    - u_img1.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 1995000 3780 ) E ;
    - u_img2.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 1307760 1200000 ) FS ;
    - u_img3.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 1307760 1616460 ) N ;
    - u_part0 tfm_part + FIXED ( 0 0 ) N ;
    - u_part1 tfm_part + FIXED ( 0 1124860 ) FS ;
    - u_part2 tfm_part + FIXED ( 2533120 1124860 ) S ;
    - u_part3 tfm_part + FIXED ( 2533120 0 ) FN ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -250 -500 ) ( 250 500 )
        + FIXED ( 1700000 2409220 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -250 -500 ) ( 250 500 )
        + FIXED ( 1720000 2409220 ) N ;
    - ain[0] + NET ain[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -250 -500 ) ( 250 500 )
        + FIXED ( 1600000 500 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -2000 -2000 ) ( 2000 2000 )
        + FIXED ( 2000 2300000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -2000 -2000 ) ( 2000 2000 )
        + FIXED ( 3398000 2350000 ) N ;
    - AVDD + NET AVDD + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -10000 -2000 ) ( 10000 2000 )
        + FIXED ( 1500000 2000 ) N ;
    - AVSS + NET AVSS + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -10000 -2000 ) ( 10000 2000 )
        + FIXED ( 1900000 2000 ) N ;
END PINS
SPECIALNETS 4 ;
    - AVDD ( PIN AVDD ) + USE POWER
      + ROUTED TopMetal1 10000 + SHAPE STRIPE ( 1490000 5000 ) ( 1510000 5000 ) ;
    - AVSS ( PIN AVSS ) + USE GROUND
      + ROUTED TopMetal1 10000 + SHAPE STRIPE ( 1890000 5000 ) ( 1910000 5000 ) ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 0 2300000 ) ( 3400000 2300000 ) ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 0 2350000 ) ( 3400000 2350000 ) ;
END SPECIALNETS
NETS 3 ;
    - clk ( PIN clk ) ;
    - rst_n ( PIN rst_n ) ;
    - ain[0] ( PIN ain[0] ) ;
END NETS
END DESIGN
