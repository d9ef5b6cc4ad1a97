VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN orache_rast ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 15120 7560 ) ;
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
COMPONENTS 60 ;
    - u_regs.status_reg[0] SDFHx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - u_regs.status_reg[1] SDFHx1_ASAP7_75t_R + PLACED ( 3510 2160 ) N ;
    - u_regs.status_reg[2] SDFHx1_ASAP7_75t_R + PLACED ( 4860 2160 ) N ;
    - u_regs.status_reg[3] SDFHx1_ASAP7_75t_R + PLACED ( 6210 2160 ) N ;
    - u_regs.read_mux_0 AO22x1_ASAP7_75t_R + PLACED ( 7560 2160 ) N ;
    - u_regs.status_reg[4] SDFHx1_ASAP7_75t_R + PLACED ( 2160 2430 ) FS ;
    - u_regs.status_reg[5] SDFHx1_ASAP7_75t_R + PLACED ( 3510 2430 ) FS ;
    - u_regs.status_reg[6] SDFHx1_ASAP7_75t_R + PLACED ( 4860 2430 ) FS ;
    - u_regs.status_reg[7] SDFHx1_ASAP7_75t_R + PLACED ( 6210 2430 ) FS ;
    - u_regs.read_mux_1 AO22x1_ASAP7_75t_R + PLACED ( 7560 2430 ) FS ;
    - u_regs.status_reg[8] SDFHx1_ASAP7_75t_R + PLACED ( 2160 2700 ) N ;
    - u_regs.status_reg[9] SDFHx1_ASAP7_75t_R + PLACED ( 3510 2700 ) N ;
    - u_regs.status_reg[10] SDFHx1_ASAP7_75t_R + PLACED ( 4860 2700 ) N ;
    - u_regs.status_reg[11] SDFHx1_ASAP7_75t_R + PLACED ( 6210 2700 ) N ;
    - u_regs.read_mux_2 AO22x1_ASAP7_75t_R + PLACED ( 7560 2700 ) N ;
    - u_regs.status_reg[12] SDFHx1_ASAP7_75t_R + PLACED ( 2160 2970 ) FS ;
    - u_regs.status_reg[13] SDFHx1_ASAP7_75t_R + PLACED ( 3510 2970 ) FS ;
    - u_regs.status_reg[14] SDFHx1_ASAP7_75t_R + PLACED ( 4860 2970 ) FS ;
    - u_regs.status_reg[15] SDFHx1_ASAP7_75t_R + PLACED ( 6210 2970 ) FS ;
    - u_regs.read_mux_3 AO22x1_ASAP7_75t_R + PLACED ( 7560 2970 ) FS ;
    - u_regs.status_reg[16] SDFHx1_ASAP7_75t_R + PLACED ( 2160 3240 ) N ;
    - u_regs.status_reg[17] SDFHx1_ASAP7_75t_R + PLACED ( 3510 3240 ) N ;
    - u_regs.status_reg[18] SDFHx1_ASAP7_75t_R + PLACED ( 4860 3240 ) N ;
    - u_regs.status_reg[19] SDFHx1_ASAP7_75t_R + PLACED ( 6210 3240 ) N ;
    - u_regs.read_mux_4 AO22x1_ASAP7_75t_R + PLACED ( 7560 3240 ) N ;
    - u_regs.status_reg[20] SDFHx1_ASAP7_75t_R + PLACED ( 2160 3510 ) FS ;
    - u_regs.status_reg[21] SDFHx1_ASAP7_75t_R + PLACED ( 3510 3510 ) FS ;
    - u_regs.status_reg[22] SDFHx1_ASAP7_75t_R + PLACED ( 4860 3510 ) FS ;
    - u_regs.status_reg[23] SDFHx1_ASAP7_75t_R + PLACED ( 6210 3510 ) FS ;
    - u_regs.read_mux_5 AO22x1_ASAP7_75t_R + PLACED ( 7560 3510 ) FS ;
    - u_regs.status_reg[24] SDFHx1_ASAP7_75t_R + PLACED ( 2160 3780 ) N ;
    - u_regs.status_reg[25] SDFHx1_ASAP7_75t_R + PLACED ( 3510 3780 ) N ;
    - u_regs.status_reg[26] SDFHx1_ASAP7_75t_R + PLACED ( 4860 3780 ) N ;
    - u_regs.status_reg[27] SDFHx1_ASAP7_75t_R + PLACED ( 6210 3780 ) N ;
    - u_regs.read_mux_6 AO22x1_ASAP7_75t_R + PLACED ( 7560 3780 ) N ;
    - u_regs.status_reg[28] SDFHx1_ASAP7_75t_R + PLACED ( 2160 4050 ) FS ;
    - u_regs.status_reg[29] SDFHx1_ASAP7_75t_R + PLACED ( 3510 4050 ) FS ;
    - u_regs.status_reg[30] SDFHx1_ASAP7_75t_R + PLACED ( 4860 4050 ) FS ;
    - u_regs.status_reg[31] SDFHx1_ASAP7_75t_R + PLACED ( 6210 4050 ) FS ;
    - u_regs.read_mux_7 AO22x1_ASAP7_75t_R + PLACED ( 7560 4050 ) FS ;
    - u_regs.status_reg[32] SDFHx1_ASAP7_75t_R + PLACED ( 2160 4320 ) N ;
    - u_regs.status_reg[33] SDFHx1_ASAP7_75t_R + PLACED ( 3510 4320 ) N ;
    - u_regs.status_reg[34] SDFHx1_ASAP7_75t_R + PLACED ( 4860 4320 ) N ;
    - u_regs.status_reg[35] SDFHx1_ASAP7_75t_R + PLACED ( 6210 4320 ) N ;
    - u_regs.read_mux_8 AO22x1_ASAP7_75t_R + PLACED ( 7560 4320 ) N ;
    - u_regs.status_reg[36] SDFHx1_ASAP7_75t_R + PLACED ( 2160 4590 ) FS ;
    - u_regs.status_reg[37] SDFHx1_ASAP7_75t_R + PLACED ( 3510 4590 ) FS ;
    - u_regs.status_reg[38] SDFHx1_ASAP7_75t_R + PLACED ( 4860 4590 ) FS ;
    - u_regs.status_reg[39] SDFHx1_ASAP7_75t_R + PLACED ( 6210 4590 ) FS ;
    - u_regs.read_mux_9 AO22x1_ASAP7_75t_R + PLACED ( 7560 4590 ) FS ;
    - u_regs.status_reg[40] SDFHx1_ASAP7_75t_R + PLACED ( 2160 4860 ) N ;
    - u_regs.status_reg[41] SDFHx1_ASAP7_75t_R + PLACED ( 3510 4860 ) N ;
    - u_regs.status_reg[42] SDFHx1_ASAP7_75t_R + PLACED ( 4860 4860 ) N ;
    - u_regs.status_reg[43] SDFHx1_ASAP7_75t_R + PLACED ( 6210 4860 ) N ;
    - u_regs.read_mux_10 AO22x1_ASAP7_75t_R + PLACED ( 7560 4860 ) N ;
    - u_regs.status_reg[44] SDFHx1_ASAP7_75t_R + PLACED ( 2160 5130 ) FS ;
    - u_regs.status_reg[45] SDFHx1_ASAP7_75t_R + PLACED ( 3510 5130 ) FS ;
    - u_regs.status_reg[46] SDFHx1_ASAP7_75t_R + PLACED ( 4860 5130 ) FS ;
    - u_regs.status_reg[47] SDFHx1_ASAP7_75t_R + PLACED ( 6210 5130 ) FS ;
    - u_regs.read_mux_11 AO22x1_ASAP7_75t_R + PLACED ( 7560 5130 ) FS ;
END COMPONENTS
END DESIGN
