VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN port_buffers_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 3 ;
    - logic AND2x2_ASAP7_75t_L + PLACED ( 2000 2160 ) N ;
    - buffer BUFx2_ASAP7_75t_L + PLACED ( 5000 2160 ) N ;
    - register DFFHQNx1_ASAP7_75t_L + PLACED ( 2000 4320 ) N ;
END COMPONENTS
PINS 4 ;
    - bare_in + NET bare_in + DIRECTION INPUT + USE SIGNAL ;
    - buffered_in + NET buffered_in + DIRECTION INPUT + USE SIGNAL ;
    - registered_in + NET registered_in + DIRECTION INPUT + USE SIGNAL ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 4 ;
    - bare_in ( PIN bare_in ) ( logic A ) + USE SIGNAL ;
    - buffered_in ( PIN buffered_in ) ( buffer A ) + USE SIGNAL ;
    - registered_in ( PIN registered_in ) ( register D ) + USE SIGNAL ;
    - clk ( PIN clk ) ( register CLK ) ( logic B ) + USE SIGNAL ;
END NETS
END DESIGN
