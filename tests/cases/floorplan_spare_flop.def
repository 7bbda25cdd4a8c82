VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN newquay_bin ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 130032 100020 ) ;
ROW ROW_0 asap7sc7p5t 2106 2160 N DO 2330 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_prim_valid_q SDFHx1_ASAP7_75t_L + PLACED ( 10044 2160 ) N ;
    - spare_c000_dff_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 20034 2160 ) N ;
END COMPONENTS
PINS 6 ;
    - prim_valid + NET prim_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 20004 99972 ) N ;
    - prim_ready + NET prim_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 48 12 )
        + PLACED ( 0 50004 ) E ;
    - m_axi_wvalid + NET m_axi_wvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 0 12 )
        + PLACED ( 130032 50004 ) W ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 65004 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 0 )
        + PLACED ( 65004 100020 ) S ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -272 -48000 ) ( 272 48000 )
        + FIXED ( 30000 50010 ) N ;
END PINS
NETS 5 ;
    - prim_valid ( PIN prim_valid ) ( u_prim_valid_q D ) ;
    - prim_ready ( PIN prim_ready ) ;
    - m_axi_wvalid ( PIN m_axi_wvalid ) ;
    - core_clk ( PIN core_clk ) ( u_prim_valid_q CLK ) ( spare_c000_dff_0 CLK ) ;
    - scan_en ( PIN scan_en ) ( u_prim_valid_q SE ) ;
END NETS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER ;
END SPECIALNETS
END DESIGN
