# Hand-written case for the ECO spare check: no spare cells at all
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 300 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - FILLER_0_3 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 1134 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + PLACED ( 1080 1080 ) N ;
    - _17_ TIELOx1_ASAP7_75t_L + PLACED ( 4000 2430 ) FS ;
    - u_logic_1 INVx1_ASAP7_75t_R + PLACED ( 6000 2160 ) N ;
    - u_next NAND2x1_ASAP7_75t_R + PLACED ( 4000 2160 ) N ;
    - u_state\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 2000 2160 ) N ;
    - u_state\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 15000 16200 ) FN ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 1000 ) N ;
    - out + NET out + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 0 3000 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( u_state\[0\]$_DFF_P_ CLK ) ( u_state\[1\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - n_next ( u_next Y ) ( u_state\[1\]$_DFF_P_ D ) ( u_logic_1 A ) + USE SIGNAL ;
    - out ( u_logic_1 Y ) ( PIN out ) + USE SIGNAL ;
    - q0 ( u_state\[0\]$_DFF_P_ QN ) ( u_next A ) + USE SIGNAL ;
    - q1 ( u_state\[1\]$_DFF_P_ QN ) ( u_state\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - tie_function ( _17_ L ) ( u_next B ) + USE SIGNAL ;
END NETS
END DESIGN
