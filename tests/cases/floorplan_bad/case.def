VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tfm_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 847680 1016820 ) ;
ROW ROW_0 CoreSite 3840 3780 N DO 1750 BY 1 STEP 480 0 ;
ROW ROW_266 CoreSite 3840 1009260 FS DO 1750 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
    - u_mem0 RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 4260 3780 ) FS ;
    - u_mem1 RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 4260 260000 ) N ;
    - u_mem2 RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 4260 520000 ) N ;
    - u_mem3 RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 60000 880000 ) N ;
    - chain_flop sg13g2_sdfrbpq_1 + PLACED ( 400000 127000 ) N ;
    - plain_flop sg13g2_dfrbpq_1 + PLACED ( 400000 300000 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 847580 950000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 847580 951000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 847580 952000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -100 -100 ) ( 100 100 )
        + PLACED ( 847580 953000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 100 500000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 847580 955000 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( chain_flop CLK ) ( plain_flop CLK ) ;
    - scan_en ( PIN scan_en ) ( chain_flop SCE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_flop SCD ) ;
    - scan_in[1] ( PIN scan_in[1] ) ;
    - chain_q ( chain_flop Q ) ( plain_flop D ) ;
    - scan_out[1] ( PIN scan_out[1] ) ;
END NETS
END DESIGN
