VERSION 5.7 ;
BUSBITCHARS "[]" ;
MACRO ram_t
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 1.000 BY 1.000 ;
  PIN d[0]
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
      RECT 0.000 0.000 0.024 0.024 ;
    END
  END d[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M4 ;
      RECT 0.048 0.000 0.900 0.096 ;
    END
  END VDD
END ram_t
END LIBRARY
