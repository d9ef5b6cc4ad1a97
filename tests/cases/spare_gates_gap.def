VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN orache_rast ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 23760 12960 ) ;
ROW ROW_0 asap7sc7p5t 11880 2160 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 11880 2430 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 11880 2700 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 11880 2970 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 11880 3240 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 11880 3510 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 11880 3780 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 11880 4050 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 11880 4320 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 11880 4590 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 11880 4860 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 11880 5130 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 11880 5400 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 11880 5670 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 11880 5940 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 11880 6210 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 2160 6480 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 2160 6750 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 2160 7020 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 2160 7290 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 2160 7560 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 2160 7830 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 2160 8100 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 2160 8370 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 2160 8640 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 2160 8910 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 2160 9180 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 2160 9450 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 2160 9720 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 2160 9990 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 2160 10260 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 2160 10530 FS DO 360 BY 1 STEP 54 0 ;
COMPONENTS 27 ;
    - u_depth_store.g_bank\[0\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 2160 2160 ) N ;
    - spare_0_tie TIELOx1_ASAP7_75t_R + PLACED ( 12960 2970 ) FS ;
    - spare_0_0 INVx1_ASAP7_75t_R + PLACED ( 13122 2970 ) FS ;
    - spare_0_1 NAND2x1_ASAP7_75t_R + PLACED ( 13284 2970 ) FS ;
    - spare_1_tie TIELOx1_ASAP7_75t_R + PLACED ( 12960 5130 ) FS ;
    - spare_1_0 INVx1_ASAP7_75t_R + PLACED ( 13122 5130 ) FS ;
    - spare_1_1 NAND2x1_ASAP7_75t_R + PLACED ( 13284 5130 ) FS ;
    - spare_2_tie TIELOx1_ASAP7_75t_R + PLACED ( 17820 2970 ) FS ;
    - spare_2_0 INVx1_ASAP7_75t_R + PLACED ( 17982 2970 ) FS ;
    - spare_2_1 NAND2x1_ASAP7_75t_R + PLACED ( 18144 2970 ) FS ;
    - spare_3_tie TIELOx1_ASAP7_75t_R + PLACED ( 17820 5130 ) FS ;
    - spare_3_0 INVx1_ASAP7_75t_R + PLACED ( 17982 5130 ) FS ;
    - spare_3_1 NAND2x1_ASAP7_75t_R + PLACED ( 18144 5130 ) FS ;
    - spare_4_tie TIELOx1_ASAP7_75t_R + PLACED ( 3240 7290 ) FS ;
    - spare_4_0 INVx1_ASAP7_75t_R + PLACED ( 3402 7290 ) FS ;
    - spare_4_1 NAND2x1_ASAP7_75t_R + PLACED ( 3564 7290 ) FS ;
    - spare_5_tie TIELOx1_ASAP7_75t_R + PLACED ( 3240 9450 ) FS ;
    - spare_5_0 INVx1_ASAP7_75t_R + PLACED ( 3402 9450 ) FS ;
    - spare_5_1 NAND2x1_ASAP7_75t_R + PLACED ( 3564 9450 ) FS ;
    - spare_6_tie TIELOx1_ASAP7_75t_R + PLACED ( 8100 7290 ) FS ;
    - spare_6_0 INVx1_ASAP7_75t_R + PLACED ( 8262 7290 ) FS ;
    - spare_6_1 NAND2x1_ASAP7_75t_R + PLACED ( 8424 7290 ) FS ;
    - spare_7_tie TIELOx1_ASAP7_75t_R + PLACED ( 8100 9450 ) FS ;
    - spare_7_0 INVx1_ASAP7_75t_R + PLACED ( 8262 9450 ) FS ;
    - spare_7_1 NAND2x1_ASAP7_75t_R + PLACED ( 8424 9450 ) FS ;
    - u_intake.valid_reg SDFHx1_ASAP7_75t_R + PLACED ( 18000 9450 ) N ;
    - u_intake.ready_inv INVx2_ASAP7_75t_R + PLACED ( 19620 9450 ) N ;
END COMPONENTS
END DESIGN
