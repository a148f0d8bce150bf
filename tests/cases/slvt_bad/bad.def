VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 6 ;
    - fast_0 INVx2_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - fast_1 NAND2xp5_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - plain_0 INVx2_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - plain_1 BUFx2_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
    - plain_2 TAPCELL_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
END COMPONENTS
END DESIGN
