# =============================================================================
# handoff_bad.lef : abstract with clk renamed and q[1] turned round
# =============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO handoff_bad
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 4.32 BY 2.16 ;
  PIN clock
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 0.2 0.1 0.3 ;
    END
  END clock
  PIN d[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 0.6 0.1 0.7 ;
    END
  END d[0]
  PIN d[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 1.0 0.1 1.1 ;
    END
  END d[1]
  PIN q[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 4.22 0.6 4.32 0.7 ;
    END
  END q[0]
  PIN q[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 4.22 1.0 4.32 1.1 ;
    END
  END q[1]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT 1.0 0 1.2 2.16 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT 3.0 0 3.2 2.16 ;
    END
  END VSS
END handoff_bad

END LIBRARY
