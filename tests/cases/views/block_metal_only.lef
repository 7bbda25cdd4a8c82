VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO newquay_bin
  FOREIGN newquay_bin 0 0 ;
  CLASS BLOCK ;
  SIZE 10 BY 8 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.000 0 5.024 0.084 ;
    END
  END core_clk
  PIN prim_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.000 0.084 4.024 ;
    END
  END prim_valid
  PIN irq
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.000 0 6.024 0.084 ;
    END
  END irq
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  2.000 0.5 2.544 7.5 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  7.000 0.5 7.544 7.5 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 10 8 ;
    LAYER M2 ;
     RECT  0 0 10 8 ;
    LAYER M3 ;
     RECT  0 0 10 8 ;
    LAYER M4 ;
     RECT  0 0 10 8 ;
    LAYER M5 ;
     RECT  0 0 10 8 ;
    LAYER M6 ;
     RECT  0 0 10 8 ;
    LAYER M7 ;
     RECT  0 0 10 8 ;
  END
END newquay_bin
END LIBRARY
