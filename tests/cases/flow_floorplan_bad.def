VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dddc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 220000 275000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 4034 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 273650 FS DO 4034 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_write_buffer.g_bank_0.u_sram.u_macro fakeram7_64x256 + FIXED ( 27500 226176 ) N ;
    - u_syndrome.in_valid SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - u_syndrome.in_data SDFHx1_ASAP7_75t_L + PLACED ( 40000 40000 ) N ;
END COMPONENTS
PINS 3 ;
    - dfi_rddata[0] + NET dfi_rddata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 220000 50012 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 60012 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 60060 0 ) N ;
END PINS
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_syndrome.in_valid SI ) + USE SIGNAL ;
    - chain_0_1 ( u_syndrome.in_valid QN ) ( u_syndrome.in_data SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_syndrome.in_data QN ) + USE SIGNAL ;
END NETS
END DESIGN
