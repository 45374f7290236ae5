VERSION 5.8 ;
MACRO violet_host
  CLASS BLOCK ;
  SIZE 259.2 BY 172.8 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M6 ;
        RECT  0 85.376 0.069 85.408 ;
    END
  END clk
  PIN ft_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  165.312 172.731 165.344 172.8 ;
    END
  END ft_in[0]
  PIN disp_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  259.116 66.432 259.2 66.456 ;
    END
  END disp_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  248.8 2.151 249.344 170.649 ;
        RECT  240.16 2.151 240.704 170.649 ;
    END
  END VDD
END violet_host
END LIBRARY
