VERSION 5.8 ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

LAYER M1
  TYPE ROUTING ;
END M1

LAYER V1
  TYPE CUT ;
END V1

LAYER M2
  TYPE ROUTING ;
END M2

LAYER V2
  TYPE CUT ;
END V2

LAYER M3
  TYPE ROUTING ;
END M3

VIA VIA23 Default
  LAYER M2 ;
    RECT -0.014 -0.009 0.014 0.009 ;
  LAYER V2 ;
    RECT -0.009 -0.009 0.009 0.009 ;
  LAYER M3 ;
    RECT -0.009 -0.014 0.009 0.014 ;
END VIA23

VIA VIA12 Default
  LAYER M1 ;
    RECT -0.009 -0.011 0.009 0.011 ;
  LAYER V1 ;
    RECT -0.009 -0.009 0.009 0.009 ;
  LAYER M2 ;
    RECT -0.014 -0.009 0.014 0.009 ;
END VIA12

END LIBRARY
