VERSION 5.7 ;
BUSBITCHARS "[]" ;
MACRO stack_probe
  CLASS BLOCK ;
  SIZE 2.000 BY 2.000 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 0.048 0.024 0.072 ;
    END
  END a
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
      RECT 0.000 1.000 2.000 1.040 ;
    END
  END VDD
  OBS
    LAYER M4 ;
    RECT 0 0 2.000 2.000 ;
  END
END stack_probe
END LIBRARY
