VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO dddc
  FOREIGN dddc 0 0 ;
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 220 BY 275 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100 0 100.024 0.084 ;
    END
  END clk
  PIN dfi_rddata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50 0.084 50.024 ;
    END
  END dfi_rddata[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  26.5 36.667 28.5 275 ;
    END
    PORT
      LAYER M8 ;
        RECT  36.667 20.28 218.5 22.28 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  51.5 0 53.5 275 ;
    END
    PORT
      LAYER M8 ;
        RECT  4.352 59 218.5 61 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  36.667 0 220 36.667 ;
     RECT  0 36.667 220 275 ;
    LAYER M2 ;
     RECT  36.667 0 220 36.667 ;
     RECT  0 36.667 220 275 ;
    LAYER M3 ;
     RECT  36.667 0 220 36.667 ;
     RECT  0 36.667 220 275 ;
    LAYER M4 ;
     RECT  36.667 0 220 36.667 ;
     RECT  0 36.667 220 275 ;
    LAYER M5 ;
     RECT  0 0 220 275 ;
    LAYER M6 ;
     RECT  0 0 220 275 ;
    LAYER M7 ;
     RECT  0 0 220 275 ;
    LAYER M8 ;
     RECT  0 0 220 275 ;
    LAYER M9 ;
     RECT  0 0 220 275 ;
  END
END dddc
END LIBRARY
