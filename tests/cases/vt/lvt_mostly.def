VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lvt_mostly ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
COMPONENTS 6 ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 0 ) N ;
    - inv_0 INVx1_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
    - inv_1 INVx1_ASAP7_75t_L + PLACED ( 2160 0 ) N ;
    - buf_0 BUFx2_ASAP7_75t_L + PLACED ( 3240 0 ) N ;
    - buf_1 BUFx2_ASAP7_75t_L + PLACED ( 5400 0 ) N ;
    - fill_0 FILLER_ASAP7_75t_L + PLACED ( 8100 0 ) N ;
END COMPONENTS
END DESIGN
