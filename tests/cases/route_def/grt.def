VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
SPECIALNETS 2 ;
    - VDD ( u1 VPWR ) + USE POWER
      + ROUTED met1 480 + SHAPE FOLLOWPIN ( 0 0 ) ( 9000 0 ) ;
    - clknet_1 + USE CLOCK
      + ROUTED met3 300 + SHAPE COREWIRE ( 1000 500 ) ( 5000 500 )
      NEW met3 0 + SHAPE COREWIRE ( 1000 500 ) M3M4_PR ;
END SPECIALNETS
NETS 2 ;
    - clknet_1 ( u1 X ) ( u2 A ) + USE CLOCK
      + ROUTED met3 ( 1000 500 ) ( 5000 500 )
      NEW met3 ( 5000 500 ) RECT ( 0 -150 220 150 ) ;
    - n1 ( u2 X ) ( u3 A ) + USE SIGNAL ;
END NETS
END DESIGN
