VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case_partition ;
UNITS DISTANCE MICRONS 2000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 2 ;
    - u_filter_bank.state_q\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 20000 3780 ) N ;
    - clkbuf_0_clk sg13g2_buf_8 + PLACED ( 60000 3780 ) N ;
END COMPONENTS
NETS 2 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk X ) ( u_filter_bank.state_q\[0\]$_DFF_PN0_ CLK ) + USE CLOCK ;
END NETS
END DESIGN
