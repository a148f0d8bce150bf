VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chains_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 5 ;
    - core_0 SDFHx1_ASAP7_75t_R + PLACED ( 2000 2160 ) N ;
    - core_1 SDFHx1_ASAP7_75t_R + PLACED ( 12000 2160 ) N ;
    - fabric_0 SDFHx1_ASAP7_75t_R + PLACED ( 22000 2160 ) N ;
    - short_0 SDFHx1_ASAP7_75t_R + PLACED ( 2000 10800 ) N ;
    - short_1 SDFHx1_ASAP7_75t_R + PLACED ( 12000 10800 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 1000 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 3000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 5000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 0 7000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 9000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 0 11000 ) N ;
END PINS
NETS 9 ;
    - clk ( PIN clk ) ( core_0 CLK ) ( core_1 CLK ) ( short_0 CLK ) ( short_1 CLK ) + USE SIGNAL ;
    - hclk ( PIN hclk ) ( fabric_0 CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( core_0 SI ) + USE SIGNAL ;
    - core_0_out ( core_0 QN ) ( core_1 SI ) + USE SIGNAL ;
    - core_1_out ( core_1 QN ) ( fabric_0 SI ) + USE SIGNAL ;
    - scan_out[0] ( fabric_0 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( short_0 SI ) + USE SIGNAL ;
    - short_0_out ( short_0 QN ) ( short_1 SI ) + USE SIGNAL ;
    - scan_out[1] ( short_1 QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
END NETS
END DESIGN
