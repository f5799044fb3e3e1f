VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO tess_expander
  FOREIGN tess_expander 0 0 ;
  CLASS BLOCK ;
  SIZE 250.128 BY 156.33 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 142.32 0 142.344 0.084 ;
    END
  END clk
END tess_expander

END LIBRARY
