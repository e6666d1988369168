VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

LAYER Metal1
  TYPE ROUTING ;
END Metal1
LAYER Metal2
  TYPE ROUTING ;
END Metal2
LAYER Metal3
  TYPE ROUTING ;
END Metal3
LAYER Metal4
  TYPE ROUTING ;
END Metal4
LAYER Metal5
  TYPE ROUTING ;
END Metal5
LAYER TopMetal1
  TYPE ROUTING ;
END TopMetal1
LAYER TopMetal2
  TYPE ROUTING ;
END TopMetal2

SITE CoreSite
  CLASS CORE ;
  SIZE 0.48 BY 3.78 ;
END CoreSite

MACRO sg13g2_sdfrbpq_1
  CLASS CORE ;
  SIZE 48 BY 3.78 ;
END sg13g2_sdfrbpq_1

MACRO sg13g2_nand2_1
  CLASS CORE ;
  SIZE 96 BY 3.78 ;
END sg13g2_nand2_1

MACRO sg13g2_fill_8
  CLASS CORE SPACER ;
  SIZE 3.84 BY 3.78 ;
END sg13g2_fill_8

MACRO RM_IHPSG13_2P_512x32_c2_bm_bist
  CLASS BLOCK ;
  SIZE 30 BY 15 ;
  PIN A_ADDR
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 2 0 2.2 0.5 ;
    END
  END A_ADDR
  PIN B_DOUT
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 20 0 20.2 0.5 ;
    END
  END B_DOUT
  PIN VDD!
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal4 ;
        RECT 10 0 12 15 ;
    END
  END VDD!
END RM_IHPSG13_2P_512x32_c2_bm_bist

END LIBRARY
