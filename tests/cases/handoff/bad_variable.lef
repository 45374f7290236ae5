VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO violet_host
  FOREIGN violet_host 0 0 ;
  CLASS BLOCK ;
  # cells from $FLOW_HOME/platforms/asap7
  SIZE 10.8 BY 7.2 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT  0 0.5 0.084 0.524 ;
    END
  END clk
  PIN db_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 1 0.084 1.024 ;
    END
  END db_ready
  PIN regclk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT  0 1.5 0.084 1.524 ;
    END
  END regclk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2 0.084 2.024 ;
    END
  END rst_n
  PIN db_chid[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.5 0.084 2.524 ;
    END
  END db_chid[0]
  PIN db_chid[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3 0.084 3.024 ;
    END
  END db_chid[1]
  PIN db_chid[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.5 0.084 3.524 ;
    END
  END db_chid[2]
  PIN ft_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.988 7.116 5.012 7.2 ;
    END
  END ft_in[0]
  PIN ft_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.988 0 5.012 0.084 ;
    END
  END ft_out[0]
  PIN ft_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.132 7.116 5.156 7.2 ;
    END
  END ft_in[1]
  PIN ft_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.132 0 5.156 0.084 ;
    END
  END ft_out[1]
  PIN hub_req_addr[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4 0.084 4.024 ;
    END
  END hub_req_addr[5]
  PIN hub_req_addr[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.5 0.084 4.524 ;
    END
  END hub_req_addr[6]
  PIN hub_req_addr[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5 0.084 5.024 ;
    END
  END hub_req_addr[7]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  2 0.5 2.544 6.7 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  3 0.5 3.544 6.7 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 10.8 7.2 ;
    LAYER M2 ;
     RECT  0 0 10.8 7.2 ;
    LAYER M3 ;
     RECT  0 0 10.8 7.2 ;
    LAYER M4 ;
     RECT  0 0 10.8 7.2 ;
    LAYER M5 ;
     RECT  0 0 10.8 7.2 ;
    LAYER M6 ;
     RECT  0 0 10.8 7.2 ;
    LAYER M7 ;
     RECT  0 0 10.8 7.2 ;
  END
END violet_host

END LIBRARY
