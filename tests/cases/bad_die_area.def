VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tess_expander ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 251424 157140 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 4576 BY 1 STEP 54 0 ;
ROW ROW_565 asap7sc7p5t 2160 154710 FS DO 4576 BY 1 STEP 54 0 ;
COMPONENTS 0 ;
END COMPONENTS
PINS 0 ;
END PINS
END DESIGN
