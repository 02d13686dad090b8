VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dddc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 220000 275000 ) ;
ROW ROW_0 asap7sc7p5t 36720 1080 N DO 3354 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 273650 FS DO 4034 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - u_syndrome.in_valid SDFHx1_ASAP7_75t_L + PLACED ( 40000 40000 ) N ;
END COMPONENTS
PINS 3 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -1000 -20 ) ( 1000 20 )
        + LAYER M9 ( -1000 -274980 ) ( 1000 -274940 )
        + LAYER M9 ( -1000 -274980 ) ( 1000 20 )
        + FIXED ( 27500 274980 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M8 ( 0 -1000 ) ( 214148 1000 )
        + FIXED ( 4352 21280 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 100012 42 ) N ;
END PINS
BLOCKAGES 5 ;
    - LAYER M1 RECT ( 0 0 ) ( 36667 36667 ) ;
    - LAYER M2 RECT ( 0 0 ) ( 36667 36667 ) ;
    - LAYER M3 RECT ( 0 0 ) ( 36667 36667 ) ;
    - LAYER M4 RECT ( 0 0 ) ( 36667 36667 ) ;
    - PLACEMENT RECT ( 0 0 ) ( 36667 36667 ) ;
END BLOCKAGES
END DESIGN
