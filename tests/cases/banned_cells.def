VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN orache_rast ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 290 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_eval0.u_pipe.split_reg SDFHx1_ASAP7_75t_R + PLACED ( 3000 2160 ) N ;
    - u_eval0.u_pipe.reject AOI21xp33_ASAP7_75t_L + PLACED ( 4000 2160 ) N ;
    - u_eval0.u_pipe.hold AOI21xp5_ASAP7_75t_R + PLACED ( 4500 2160 ) N ;
    - u_eval0.u_gate.u_icg ICGx1_ASAP7_75t_SL + PLACED ( 5000 2160 ) N ;
    - u_eval1.u_gate.u_icg ICGx1_ASAP7_75t_L + PLACED ( 6000 2160 ) N ;
END COMPONENTS
END DESIGN
