VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN orache_rast ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 14640 7560 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2160 4320 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2160 4590 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 2160 4860 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 2160 5130 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - u_regs.status_reg[0] SDFHx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - u_regs.status_reg[1] SDFHx1_ASAP7_75t_R + PLACED ( 3660 2160 ) N ;
    - u_regs.status_reg[2] SDFHx1_ASAP7_75t_R + PLACED ( 5160 2160 ) N ;
    - u_regs.status_reg[3] SDFHx1_ASAP7_75t_R + PLACED ( 6660 2160 ) N ;
    - u_regs.status_reg[4] SDFHx1_ASAP7_75t_R + PLACED ( 8160 2160 ) N ;
    - u_regs.status_reg[5] SDFHx1_ASAP7_75t_R + PLACED ( 9660 2160 ) N ;
    - u_regs.tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 2160 2430 ) FS ;
    - u_regs.fill_0 FILLER_ASAP7_75t_R + PLACED ( 3000 2430 ) FS ;
    - u_regs.read_mux AO22x1_ASAP7_75t_L + PLACED ( 4000 2430 ) FS ;
END COMPONENTS
END DESIGN
