VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN adc_keepout_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
COMPONENTS 3 ;
    - u_adc rxadc16 + FIXED ( 200000 0 ) N ;
    - ring_buffer sg13g2_buf_1 + PLACED ( 185000 100000 ) N ;
    - far_buffer sg13g2_buf_1 + PLACED ( 900000 900000 ) N ;
END COMPONENTS
PINS 2 ;
    - AVDD + NET AVDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -10000 0 ) ( 10000 10000 )
        + FIXED ( 230000 0 ) N ;
    - ain[0] + NET ain[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -250 0 ) ( 250 1000 )
        + PLACED ( 325250 0 ) N ;
END PINS
SPECIALNETS 2 ;
    - AVDD ( PIN AVDD ) ( u_adc AVDD ) + USE POWER
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 220000 5000 ) ( 240000 5000 ) ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal2 2000 + SHAPE STRIPE ( 0 400000 ) ( 1000000 400000 )
      NEW TopMetal2 2000 + SHAPE STRIPE ( 241000 0 ) ( 241000 100000 ) ;
END SPECIALNETS
NETS 2 ;
    - ain[0] ( PIN ain[0] ) ( u_adc AIN[0] ) + USE SIGNAL
      + ROUTED Metal4 ( 325250 0 ) ( 325250 1000 ) ;
    - digital ( ring_buffer X ) ( far_buffer A ) + USE SIGNAL
      + ROUTED Metal2 ( 300000 300000 ) ( 300000 500000 ) Via2_XX ;
END NETS
END DESIGN
