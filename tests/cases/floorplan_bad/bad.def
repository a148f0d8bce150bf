# Floorplan that misses every target that the floorplan check holds
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
ROW ROW_0 asap7sc7p5t 1000 1000 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1000 38530 N DO 700 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - west_macro REGMACRO + FIXED ( 1000 25000 ) N ;
    - east_macro REGMACRO + FIXED ( 20000 25000 ) E ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 1000 1000 ) N ;
    - flop_a SDFHx1_ASAP7_75t_R + PLACED ( 5000 5000 ) N ;
    - flop_b SDFHx1_ASAP7_75t_R + PLACED ( 8000 5000 ) N ;
    - flop_c SDFHx1_ASAP7_75t_R + PLACED ( 5000 9000 ) N ;
    - flop_d SDFHx1_ASAP7_75t_R + PLACED ( 6500 24500 ) N ;
    - flop_e SDFHx1_ASAP7_75t_R + PLACED ( 9000 9000 ) N ;
END COMPONENTS
PINS 5 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 3000 39904 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + FIXED ( 96 6000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + FIXED ( 96 8000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M7 ( -96 -12 ) ( 96 12 ) + FIXED ( 96 10000 ) N ;
    - opd_valid + NET opd_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 20000 96 ) N ;
END PINS
NETS 6 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) + USE SIGNAL ;
    - link_ab ( flop_a QN ) ( flop_b SI ) + USE SIGNAL ;
    - scan_out[0] ( flop_b QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop_c SI ) + USE SIGNAL ;
    - scan_out[1] ( flop_c QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - opd_valid ( flop_e QN ) ( PIN opd_valid ) + USE SIGNAL ;
END NETS
END DESIGN
