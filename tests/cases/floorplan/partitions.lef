VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO vtf_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 150 BY 100 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 120 0 120.1 0.1 ;
    END
  END core_clk
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 121 0 121.1 0.1 ;
    END
  END scan_in[0]
  PIN key_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 149.9 50 150 50.1 ;
    END
  END key_valid
END vtf_lane

MACRO vtf_dedupe
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 72 BY 200 ;
  PIN key_valid[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 50 0.1 50.1 ;
    END
  END key_valid[0]
END vtf_dedupe

END LIBRARY
