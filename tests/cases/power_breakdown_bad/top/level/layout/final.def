VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case_top ;
UNITS DISTANCE MICRONS 2000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
COMPONENTS 8 ;
    - u_core.count_q\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 20000 3780 ) N ;
    - u_core._12_ sg13g2_nand2_1 + PLACED ( 40000 3780 ) N ;
    - u_core._13_ sg13g2_nor2_1 + PLACED ( 42000 3780 ) N ;
    - u_core._14_ sg13g2_inv_1 + PLACED ( 44000 3780 ) N ;
    - u_core._15_ sg13g2_inv_1 + PLACED ( 46000 3780 ) N ;
    - clkbuf_0_clk sg13g2_buf_8 + PLACED ( 60000 3780 ) N ;
    - u_part0 tfm_part + FIXED ( 100000 100000 ) N ;
    - FILLER_0_0 sg13g2_fill_2 + PLACED ( 80000 3780 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk X ) ( u_core.count_q\[0\]$_DFF_PN0_ CLK ) ( u_part0 clk ) + USE CLOCK
      + ROUTED Metal2 ( 60000 3780 ) ( 20000 * ) ;
    - count ( u_core.count_q\[0\]$_DFF_PN0_ Q ) ( u_core._12_ A ) + USE SIGNAL ;
END NETS
END DESIGN
