VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN orache_rast ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1770 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 20250 N DO 1770 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_depth_store.g_bank\[0\].u_ram.u_macro fakeram_256x64 + FIXED ( 20000 20000 ) E ;
    - u_intake.valid_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 30000 2160 ) N ;
END COMPONENTS
PINS 2 ;
    - tri_valid + NET tri_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 100000 80000 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -20 -20 ) ( 20 20 )
        + PLACED ( 50000 100000 ) S ;
END PINS
END DESIGN
