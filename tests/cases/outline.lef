VERSION 5.8 ;
SITE asap7sc7p5t
  CLASS CORE ;
  SIZE 0.054 BY 0.270 ;
END asap7sc7p5t
MACRO DFFHQNx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 10 BY 10 ;
END DFFHQNx1_ASAP7_75t_L
MACRO SDFHx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 12.5 BY 10 ;
END SDFHx1_ASAP7_75t_L
MACRO LOGIC10_ASAP7_75t_R
  CLASS CORE ;
  SIZE 10 BY 10 ;
END LOGIC10_ASAP7_75t_R
MACRO fakeram_256x128
  CLASS BLOCK ;
  SIZE 16.72 BY 84 ;
END fakeram_256x128
END LIBRARY
