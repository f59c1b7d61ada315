# ============================================================================
# stack_test_e4.lef    Abstract with pin a moved and one pin short
# ============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO stack_test_e4
  CLASS BLOCK ;
  FOREIGN stack_test_e4 0 0 ;
  SIZE 60 BY 40 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT 2 0 8 1.64 ;
        RECT 27 0 33 1.64 ;
        RECT 52 0 58 1.64 ;
        RECT 2 38.36 8 40 ;
        RECT 27 38.36 33 40 ;
        RECT 52 38.36 58 40 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT 2 0 8 1.64 ;
        RECT 27 0 33 1.64 ;
        RECT 52 0 58 1.64 ;
        RECT 2 38.36 8 40 ;
        RECT 27 38.36 33 40 ;
        RECT 52 38.36 58 40 ;
    END
  END VSS
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0 19.9 1 20.1 ;
    END
  END clk
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0 22.42 1 22.62 ;
    END
  END a
  PIN y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0 17.38 1 17.58 ;
    END
  END y
  OBS
    LAYER Metal1 ;
      RECT 0 0 60 40 ;
  END
END stack_test_e4
END LIBRARY
