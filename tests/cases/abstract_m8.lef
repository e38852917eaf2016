VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO small_block
  CLASS BLOCK ;
  SIZE 9.6 BY 7.2 ;
  PIN desc_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.4 0.084 2.424 ;
    END
  END desc_data[0]
  PIN res_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  9.516 4.8 9.6 4.824 ;
    END
  END res_valid
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.8 0 4.824 0.084 ;
    END
  END clk_core
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  2.0 1.0 2.544 6.2 ;
    END
  END VDD
  OBS
    LAYER M1 ;
      RECT  0 0 9.6 7.2 ;
    LAYER M2 ;
      RECT  0 0 9.6 7.2 ;
    LAYER M3 ;
      RECT  0 0 9.6 7.2 ;
    LAYER M4 ;
      RECT  0.2 0 9.4 7.2 ;
    LAYER M5 ;
      RECT  0 0.2 9.6 7.2 ;
    LAYER M6 ;
      RECT  0 0 9.6 7.2 ;
    LAYER M8 ;
      RECT  1.0 1.0 8.6 1.5 ;
    LAYER M7 ;
      RECT  0 0 9.6 7.2 ;
  END
END small_block

END LIBRARY
