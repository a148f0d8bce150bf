# Hand-written case for the ECO spare check: one spare NAND2 used by an ECO, the others tied
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 300 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - FILLER_0_3 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 1134 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + PLACED ( 1080 1080 ) N ;
    - _17_ TIELOx1_ASAP7_75t_L + PLACED ( 4000 2430 ) FS ;
    - eco_spare_m00_inv_0 INVx1_ASAP7_75t_R + FIXED ( 9648 9180 ) N ;
    - eco_spare_m00_nand2_0 NAND2x1_ASAP7_75t_R + FIXED ( 9324 9180 ) N ;
    - eco_spare_m00_sdfh_0 SDFHx1_ASAP7_75t_R + FIXED ( 9000 9450 ) FS ;
    - eco_spare_m00_tiehi_0 TIEHIx1_ASAP7_75t_R + FIXED ( 9162 9180 ) N ;
    - eco_spare_m00_tielo_0 TIELOx1_ASAP7_75t_R + FIXED ( 9000 9180 ) N ;
    - u_logic_1 INVx1_ASAP7_75t_R + PLACED ( 6000 2160 ) N ;
    - u_next NAND2x1_ASAP7_75t_R + PLACED ( 4000 2160 ) N ;
    - u_state\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 2000 2160 ) N ;
    - u_state\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 15000 16200 ) FN ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 1000 ) N ;
    - out + NET out + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 0 3000 ) N ;
END PINS
NETS 9 ;
    - clk ( PIN clk ) ( u_state\[0\]$_DFF_P_ CLK ) ( u_state\[1\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - eco_spare_m00_hi ( eco_spare_m00_tiehi_0 H ) ( eco_spare_m00_sdfh_0 SI ) + USE SIGNAL ;
    - eco_spare_m00_lo ( eco_spare_m00_tielo_0 L ) ( eco_spare_m00_inv_0 A ) ( eco_spare_m00_sdfh_0 D )
      ( eco_spare_m00_sdfh_0 SE ) ( eco_spare_m00_sdfh_0 CLK ) + USE SIGNAL ;
    - n_fix ( eco_spare_m00_nand2_0 Y ) ( u_state\[1\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M2 ( 9400 9315 ) ( 15100 * )
      NEW M3 ( 15100 9315 ) ( * 16300 ) ;
    - n_next ( u_next Y ) ( u_logic_1 A ) + USE SIGNAL ;
    - out ( u_logic_1 Y ) ( PIN out ) + USE SIGNAL ;
    - q0 ( u_state\[0\]$_DFF_P_ QN ) ( u_next A ) ( eco_spare_m00_nand2_0 B ) + USE SIGNAL ;
    - q1 ( u_state\[1\]$_DFF_P_ QN ) ( u_state\[0\]$_DFF_P_ D ) ( eco_spare_m00_nand2_0 A ) + USE SIGNAL ;
    - tie_function ( _17_ L ) ( u_next B ) + USE SIGNAL ;
END NETS
END DESIGN
