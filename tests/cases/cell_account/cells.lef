VERSION 5.8 ;
MACRO BUFx4_ASAP7_75t_L
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END BUFx4_ASAP7_75t_L
MACRO AND2x2_ASAP7_75t_R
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
MACRO view_engine
  PIN in_valid
    DIRECTION INPUT ;
  END in_valid
END view_engine
END LIBRARY
