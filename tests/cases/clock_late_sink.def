VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN orache_rast ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 290 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 290 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - clkbuf_0_core_clk BUFx4_ASAP7_75t_R + PLACED ( 7560 2160 ) N ;
    - clkbuf_1_0_core_clk BUFx2_ASAP7_75t_R + PLACED ( 10800 2160 ) N ;
    - clkbuf_2_0_core_clk BUFx2_ASAP7_75t_R + PLACED ( 13500 2160 ) N ;
    - clkbuf_0_cfg_clk BUFx4_ASAP7_75t_R + PLACED ( 3240 2430 ) FS ;
    - u_intake.valid_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 2160 ) N ;
    - u_intake.ready_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 9720 2160 ) N ;
    - u_regs.mode_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 7560 2430 ) FS ;
    - u_stamp.last_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 15120 2160 ) N ;
    - u_regs.status_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 2430 ) FS ;
END COMPONENTS
PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 10000 20000 ) S ;
    - cfg_clk + NET cfg_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 4000 0 ) N ;
END PINS
NETS 6 ;
    - core_clk ( PIN core_clk ) ( clkbuf_0_core_clk A ) + USE CLOCK ;
    - clknet_0_core_clk ( clkbuf_0_core_clk Y ) ( u_intake.valid_reg CLK ) ( u_intake.ready_reg CLK ) ( u_regs.mode_reg CLK ) ( clkbuf_1_0_core_clk A ) + USE CLOCK ;
    - clknet_1_0_core_clk ( clkbuf_1_0_core_clk Y ) ( clkbuf_2_0_core_clk A ) + USE CLOCK ;
    - clknet_2_0_core_clk ( clkbuf_2_0_core_clk Y ) ( u_stamp.last_reg CLK ) + USE CLOCK ;
    - cfg_clk ( PIN cfg_clk ) ( clkbuf_0_cfg_clk A ) + USE CLOCK ;
    - clknet_0_cfg_clk ( clkbuf_0_cfg_clk Y ) ( u_regs.status_reg CLK ) + USE CLOCK ;
END NETS
END DESIGN
