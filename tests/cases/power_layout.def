VERSION 5.8 ;
DESIGN tess_expander ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 248832 157140 ) ;
END DESIGN
