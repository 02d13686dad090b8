VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dddc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 220000 275000 ) ;
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -1000 -20 ) ( 1000 20 )
        + LAYER M9 ( -1000 -274980 ) ( 1000 20 )
        + FIXED ( 27500 274980 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -1000 -20 ) ( 1000 20 )
        + LAYER M9 ( -1000 -274980 ) ( 1000 20 )
        + FIXED ( 52500 274980 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 100012 42 ) N ;
    - dfi_rddata[0] + NET dfi_rddata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 50012 ) N ;
    - fab_rd_valid + NET fab_rd_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 219958 80012 ) N ;
    - cmd_rd_valid + NET cmd_rd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 180012 274958 ) N ;
END PINS
END DESIGN
