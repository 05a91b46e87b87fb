VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO mcr_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN mcr_lane 0 0 ;
  SIZE 40.000 BY 36.000 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0.000 17.988 0.024 18.012 ;
    END
  END clk
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 18.564 0.024 18.588 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 19.140 0.024 19.164 ;
    END
  END scan_out[0]
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 40.000 36.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 40.000 36.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 40.000 36.000 ;
  END
END mcr_lane

END LIBRARY
