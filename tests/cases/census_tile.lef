VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO census_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN census_tile 0 0 ;
  SIZE 20.0 BY 20.0 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.0 0 10.024 0.192 ;
    END
  END clk
  PIN col_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 2.0 0.192 2.024 ;
    END
  END col_in[0]
  PIN col_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 4.0 0.192 4.024 ;
    END
  END col_in[1]
  PIN col_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 19.808 2.0 20.0 2.024 ;
    END
  END col_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
  END VSS
END census_tile

END LIBRARY
