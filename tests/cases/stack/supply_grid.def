VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN stack_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 21600 ) ;
TRACKS X 16 DO 338 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 338 STEP 64 LAYER M6 ;
TRACKS X 12 DO 450 STEP 48 LAYER M5 ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 300 0 ) ( 300 21600 )
      NEW M5 120 + SHAPE STRIPE ( 5700 0 ) ( 5700 21600 )
      NEW M5 120 + SHAPE STRIPE ( 11100 0 ) ( 11100 21600 )
      NEW M5 120 + SHAPE STRIPE ( 16500 0 ) ( 16500 21600 )
      NEW M6 160 + SHAPE STRIPE ( 0 1000 ) ( 21600 1000 )
      NEW M6 160 + SHAPE STRIPE ( 0 6400 ) ( 21600 6400 )
      NEW M6 160 + SHAPE STRIPE ( 0 11800 ) ( 21600 11800 )
      NEW M6 160 + SHAPE STRIPE ( 0 17200 ) ( 21600 17200 )
      NEW M7 544 + SHAPE STRIPE ( 2000 0 ) ( 2000 21600 )
      NEW M7 544 + SHAPE STRIPE ( 12800 0 ) ( 12800 21600 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M5 120 + SHAPE STRIPE ( 492 0 ) ( 492 21600 )
      NEW M5 120 + SHAPE STRIPE ( 5892 0 ) ( 5892 21600 )
      NEW M5 120 + SHAPE STRIPE ( 11292 0 ) ( 11292 21600 )
      NEW M5 120 + SHAPE STRIPE ( 16692 0 ) ( 16692 21600 )
      NEW M6 160 + SHAPE STRIPE ( 0 3700 ) ( 21600 3700 )
      NEW M6 160 + SHAPE STRIPE ( 0 9100 ) ( 21600 9100 )
      NEW M6 160 + SHAPE STRIPE ( 0 14500 ) ( 21600 14500 )
      NEW M6 160 + SHAPE STRIPE ( 0 19900 ) ( 21600 19900 )
      NEW M7 544 + SHAPE STRIPE ( 7400 0 ) ( 7400 21600 )
      NEW M7 544 + SHAPE STRIPE ( 18200 0 ) ( 18200 21600 ) ;
END SPECIALNETS
END DESIGN
