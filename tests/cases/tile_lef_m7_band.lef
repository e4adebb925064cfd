VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO plover_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 40 BY 30 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 4.000 1.080 4.800 28.920 ;
        RECT 28.000 1.080 28.800 28.920 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT 6.000 1.080 6.800 28.920 ;
        RECT 30.000 1.080 30.800 28.920 ;
    END
  END VSS
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 14.984 0.300 15.016 ;
    END
  END clk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 15.240 0.300 15.272 ;
    END
  END rst_n
  PIN in_axis_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 16.008 0.300 16.040 ;
    END
  END in_axis_tvalid
  PIN out_axis_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 16.520 0.300 16.552 ;
    END
  END out_axis_tvalid
  PIN ring_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.032 0.000 2.056 0.300 ;
    END
  END ring_in_valid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 16.188 0.000 16.212 0.300 ;
    END
  END scan_en
  OBS
    LAYER M1 ;
      RECT 0 0 40 30 ;
    LAYER M2 ;
      RECT 0 0 40 30 ;
    LAYER M3 ;
      RECT 0 0 40 30 ;
    LAYER M4 ;
      RECT 0 0 40 30 ;
    LAYER M5 ;
      RECT 0 0 40 30 ;
    LAYER M6 ;
      RECT 0 0 40 30 ;
    LAYER M7 ;
      RECT 0 0 8 30 ;
      RECT 12 0 21 30 ;
      RECT 24 0 32 30 ;
      RECT 36 0 40 30 ;
    LAYER M8 ;
      RECT 0 0 40 30 ;
  END
END plover_tile

END LIBRARY
