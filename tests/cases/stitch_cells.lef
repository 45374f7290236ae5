VERSION 5.8 ;
MACRO SDFHx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 1.35 BY 0.27 ;
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN SE
    DIRECTION INPUT ;
  END SE
  PIN SI
    DIRECTION INPUT ;
  END SI
  PIN QN
    DIRECTION OUTPUT ;
  END QN
END SDFHx1_ASAP7_75t_L
MACRO DLLx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.81 BY 0.27 ;
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN Q
    DIRECTION OUTPUT ;
  END Q
END DLLx1_ASAP7_75t_R
MACRO ICGx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.972 BY 0.27 ;
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN ENA
    DIRECTION INPUT ;
  END ENA
  PIN SE
    DIRECTION INPUT ;
  END SE
  PIN GCLK
    DIRECTION OUTPUT ;
  END GCLK
END ICGx1_ASAP7_75t_R
MACRO BUFx4_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.378 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END BUFx4_ASAP7_75t_R
MACRO BUFx2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.27 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END BUFx2_ASAP7_75t_R
MACRO INVx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.162 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END INVx1_ASAP7_75t_R
MACRO AND2x2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.324 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN B
    DIRECTION INPUT ;
  END B
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END AND2x2_ASAP7_75t_R
END LIBRARY
