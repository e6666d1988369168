VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO handoff_block
  FOREIGN handoff_block 0 0 ;
  CLASS BLOCK ;
  SIZE 40 BY 20 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  10.08 0 10.38 1 ;
    END
  END clk
  PIN data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  12 0 12.3 1 ;
    END
  END data[0]
  PIN result
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  39 8.4 40 8.7 ;
    END
  END result
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  4 0 6.2 20 ;
        RECT  24 0 26.2 20 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  14 0 16.2 20 ;
    END
  END VSS
END handoff_block

END LIBRARY
