VERSION 5.7 ;
MACRO REGMACRO
  CLASS BLOCK ;
  SIZE 5.000 BY 10.000 ;
END REGMACRO
MACRO SDFHx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.378 BY 0.270 ;
END SDFHx1_ASAP7_75t_R
MACRO TAPCELL_ASAP7_75t_R
  CLASS CORE WELLTAP ;
  SIZE 0.108 BY 0.270 ;
END TAPCELL_ASAP7_75t_R
END LIBRARY
