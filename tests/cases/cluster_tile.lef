VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO pec_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN pec_tile 0 0 ;
  SIZE 79.704 BY 72.09 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 39.84 0 39.864 0.192 ;
    END
  END clk
END pec_tile

END LIBRARY
