VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN route_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30240 10800 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 6480 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 6750 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 7020 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 7290 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1080 7560 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1080 7830 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1080 8100 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1080 8370 FS DO 200 BY 1 STEP 54 0 ;
TRACKS X 9 DO 840 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 300 STEP 36 LAYER M1 ;
TRACKS X 9 DO 840 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 40 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 40 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 40 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 40 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 40 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 40 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 40 STEP 270 LAYER M2 ;
TRACKS X 9 DO 840 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 300 STEP 36 LAYER M3 ;
TRACKS X 9 DO 840 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 225 STEP 48 LAYER M4 ;
TRACKS X 12 DO 630 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 225 STEP 48 LAYER M5 ;
COMPONENTS 3 ;
    - r1 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - r2 DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
    - ram fakeram7_64x28 + FIXED ( 12960 2160 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M2 ( 0 -9 ) ( 36 9 ) + PLACED ( 0 1161 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M2 ( 0 -9 ) ( 36 9 ) + PLACED ( 0 1125 ) N ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M2 ( -36 -9 ) ( 0 9 ) + PLACED ( 30240 1125 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M1 ( 0 -9 ) ( 36 9 ) + FIXED ( 1080 1350 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER M1 ( 0 -9 ) ( 36 9 ) + FIXED ( 1080 1080 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 29160 1350 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 29160 1080 ) ;
END SPECIALNETS
NETS 4 ;
    - clk ( PIN clk ) ( r1 CLK ) ( r2 CLK ) + USE CLOCK
      + ROUTED M2 ( 18 1161 ) ( 5481 * )
      NEW M1 ( 2241 1161 ) VIA12
      NEW M1 ( 5481 1161 ) VIA12 ;
    - d ( PIN d ) ( r1 D ) + USE SIGNAL
      + ROUTED M2 ( 18 1125 ) ( 2403 * )
      NEW M1 ( 2403 1125 ) VIA12 ;
    - n1 ( r1 QN ) ( r2 D ) + USE SIGNAL
      + ROUTED M1 ( 3213 1305 ) VIA12
      NEW M2 ( 3213 1305 ) ( 5643 * )
      NEW M1 ( 5643 1305 ) VIA12
      NEW M2 ( 3609 1305 ) VIA23
      NEW M3 ( 3609 1305 ) ( * 1161 ) VIA23
      NEW M2 ( 3609 1161 ) ( 3681 * ) ;
    - q ( r2 QN ) ( PIN q ) + USE SIGNAL
      + ROUTED M1 ( 6453 1125 ) VIA12
      NEW M2 ( 6453 1125 ) ( 30222 * ) ;
END NETS
END DESIGN
