VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN layers_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 2160 ) ;
COMPONENTS 2 ;
    - u1 INVx1_ASAP7_75t_L + PLACED ( 1080 0 ) N ;
    - u2 INVx1_ASAP7_75t_L + PLACED ( 2160 0 ) N ;
END COMPONENTS
PINS 4 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 135 ) N ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 3000 2148 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M7 ( -272 -1080 ) ( 272 1080 ) + FIXED ( 800 1080 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER M7 ( -272 -1080 ) ( 272 1080 ) + FIXED ( 3500 1080 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 800 0 ) ( 800 2160 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M7 544 + SHAPE STRIPE ( 3500 0 ) ( 3500 2160 ) ;
END SPECIALNETS
NETS 3 ;
    - a ( PIN a ) ( u1 A ) + USE SIGNAL ;
    - n1 ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M1 ( 1215 135 ) VIA12
      NEW M2 ( 1215 135 ) ( 2187 * )
      NEW M1 ( 1701 135 ) RECT ( -20 -10 20 10 )
      NEW M1 ( 2187 135 ) VIA12 ;
    - y ( PIN y ) ( u2 Y ) + USE SIGNAL ;
END NETS
END DESIGN
