VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dddc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 220000 275000 ) ;
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -1000 -20 ) ( 1000 20 )
        + FIXED ( 27500 274980 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -1000 -20 ) ( 1000 20 )
        + FIXED ( 52500 274980 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 100012 42 ) N ;
    - dfi_rddata[0] + NET dfi_rddata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 50012 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M9 2000 + SHAPE STRIPE ( 27500 0 ) ( 27500 275000 )
      NEW M8 2000 + SHAPE STRIPE ( 4352 21280 ) ( 218500 21280 ) ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED M9 2000 + SHAPE STRIPE ( 52500 0 ) ( 52500 275000 )
      NEW M8 2000 + SHAPE STRIPE ( 4352 60000 ) ( 218500 60000 ) ;
END SPECIALNETS
END DESIGN
