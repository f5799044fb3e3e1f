VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tess_expander ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 184896 117180 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3344 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 114750 FS DO 3344 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - u_store_lo.u_macro fakeram_256x128 + FIXED ( 17172 30816 ) FN ;
    - u_store_hi.u_macro fakeram_256x128 + FIXED ( 47898 30816 ) N ;
    - u_reuse0.u_macro fakeram_256x64 + FIXED ( 66636 72912 ) FN ;
    - u_reuse1.u_macro fakeram_256x64 + FIXED ( 97362 72912 ) N ;
    - u_reuse2.u_macro fakeram_256x64 + FIXED ( 66636 30816 ) FN ;
    - u_reuse3.u_macro fakeram_256x64 + FIXED ( 97362 30816 ) N ;
    - u_index0.u_macro fakeram7_64x256 + FIXED ( 140000 68064 ) E ;
    - u_index1.u_macro fakeram7_64x256 + FIXED ( 145000 2160 ) N ;
    - state_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 60000 10000 ) N ;
    - next_reg SDFHx1_ASAP7_75t_L + PLACED ( 60000 10270 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 2160 2160 ) N ;
    - near_macro INVx1_ASAP7_75t_L + PLACED ( 34000 40000 ) N ;
END COMPONENTS
PINS 4 ;
    - hs_valid + NET hs_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 90000 42 ) N ;
    - hs_ready + NET hs_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 60000 ) N ;
    - ds_valid + NET ds_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -35 -16 ) ( 35 16 )
        + FIXED ( 184861 60000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 105564 42 ) N ;
END PINS
END DESIGN
