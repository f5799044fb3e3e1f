VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tess_expander ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 24320 15120 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 12690 FS DO 370 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - chain_first SDFHx1_ASAP7_75t_L + PLACED ( 3000 2160 ) N ;
    - chain_second SDFHx1_ASAP7_75t_L + PLACED ( 6000 2160 ) N ;
    - unstitched SDFHx1_ASAP7_75t_L + PLACED ( 9000 2160 ) N ;
    - lockup DLLx1_ASAP7_75t_L + PLACED ( 12000 2160 ) N ;
    - fast_0 INVx1_ASAP7_75t_SL + PLACED ( 3000 2430 ) FS ;
    - fast_1 INVx1_ASAP7_75t_SL + PLACED ( 4000 2430 ) FS ;
    - fast_2 INVx1_ASAP7_75t_SL + PLACED ( 5000 2430 ) FS ;
    - fast_3 INVx1_ASAP7_75t_SL + PLACED ( 6000 2430 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 2160 2160 ) N ;
END COMPONENTS
END DESIGN
