VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN analog_em_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1200000 ) ;
VIAS 1 ;
    - strap_via + VIARULE viagen67 + CUTSIZE 900 900 + LAYERS TopMetal1 TopVia2 TopMetal2 + CUTSPACING 1060 1060 + ENCLOSURE 550 500 500 1000 + ROWCOL 2 1 ;
END VIAS
COMPONENTS 1 ;
    - u_adc rxadc16 + FIXED ( 200000 300000 ) N ;
END COMPONENTS
PINS 2 ;
    - AVDD + NET AVDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1000 0 ) ( 1000 2000 )
        + FIXED ( 230000 0 ) N ;
    - AVSS + NET AVSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -10000 0 ) ( 10000 2000 )
        + FIXED ( 720000 0 ) N ;
END PINS
SPECIALNETS 2 ;
    - AVDD ( PIN AVDD ) ( u_adc AVDD ) + USE POWER
      + ROUTED TopMetal1 2000 + SHAPE STRIPE ( 230000 0 ) ( 230000 305000 )
      NEW TopMetal2 4000 + SHAPE STRIPE ( 150000 150000 ) ( 300000 150000 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 230000 150000 ) strap_via ;
    - AVSS ( PIN AVSS ) ( u_adc AVSS ) + USE GROUND
      + ROUTED TopMetal1 20000 + SHAPE STRIPE ( 720000 0 ) ( 720000 305000 ) ;
END SPECIALNETS
END DESIGN
