VERSION 5.8 ;
MACRO SDFHx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 1.35 BY 0.27 ;
END SDFHx1_ASAP7_75t_L
MACRO DFFHQNx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 1.08 BY 0.27 ;
END DFFHQNx1_ASAP7_75t_L
MACRO BUFx2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.27 BY 0.27 ;
END BUFx2_ASAP7_75t_R
MACRO BUFx2_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 0.27 BY 0.27 ;
END BUFx2_ASAP7_75t_SL
MACRO TAPCELL_ASAP7_75t_R
  CLASS CORE WELLTAP ;
  SIZE 0.108 BY 0.27 ;
END TAPCELL_ASAP7_75t_R
MACRO LOGIC10_ASAP7_75t_R
  CLASS CORE ;
  SIZE 10 BY 10 ;
END LOGIC10_ASAP7_75t_R
MACRO fakeram_256x128
  CLASS BLOCK ;
  SIZE 16.72 BY 84 ;
END fakeram_256x128
MACRO fakeram_256x64
  CLASS BLOCK ;
  SIZE 16.72 BY 42 ;
END fakeram_256x64
MACRO fakeregfile_128x64
  CLASS BLOCK ;
  SIZE 8.36 BY 33.6 ;
END fakeregfile_128x64
MACRO fakeram7_256x32
  CLASS BLOCK ;
  SIZE 8.36 BY 42 ;
END fakeram7_256x32
END LIBRARY
