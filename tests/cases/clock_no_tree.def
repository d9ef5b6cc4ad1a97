VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN orache_rast ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 290 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 290 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_regs.status_reg SDFHx1_ASAP7_75t_R + PLACED ( 3000 2160 ) N ;
    - u_intake.valid_reg SDFHx1_ASAP7_75t_R + PLACED ( 9000 2160 ) N ;
    - u_intake.ready_reg SDFHx1_ASAP7_75t_R + PLACED ( 15000 2430 ) FS ;
    - u_intake.ready_buf BUFx2_ASAP7_75t_R + PLACED ( 12000 2430 ) FS ;
END COMPONENTS
PINS 5 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 10000 20000 ) S ;
    - cfg_clk + NET cfg_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 4000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12000 20000 ) S ;
    - tri_valid + NET tri_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 10000 ) E ;
    - tri_ready + NET tri_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 12000 ) E ;
END PINS
NETS 7 ;
    - core_clk ( PIN core_clk ) ( u_intake.valid_reg CLK ) ( u_intake.ready_reg CLK ) + USE SIGNAL ;
    - cfg_clk ( PIN cfg_clk ) ( u_regs.status_reg CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_regs.status_reg SE ) ( u_intake.valid_reg SE ) ( u_intake.ready_reg SE ) + USE SIGNAL ;
    - tri_valid ( PIN tri_valid ) ( u_intake.valid_reg D ) ( u_intake.valid_reg SI ) + USE SIGNAL ;
    - valid_qn ( u_intake.valid_reg QN ) ( u_intake.ready_reg D ) ( u_intake.ready_reg SI ) ( u_regs.status_reg D ) ( u_regs.status_reg SI ) + USE SIGNAL ;
    - ready_qn ( u_intake.ready_reg QN ) ( u_intake.ready_buf A ) + USE SIGNAL ;
    - tri_ready ( PIN tri_ready ) ( u_intake.ready_buf Y ) + USE SIGNAL ;
END NETS
END DESIGN
