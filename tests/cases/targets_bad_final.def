VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lre ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 24840 24840 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 380 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - u_core_reset.stage1$_DFF_P_ SDFHx1_ASAP7_75t_SL + PLACED ( 2160 2160 ) N ;
    - u_group.corrected$_DFF_P_ SDFHx2_ASAP7_75t_SL + PLACED ( 3240 2160 ) N ;
    - u_lane0._1001_ XOR2x2_ASAP7_75t_SL + PLACED ( 4320 2160 ) N ;
    - u_lane0._1002_ NAND2x1_ASAP7_75t_SL + PLACED ( 5400 2160 ) N ;
    - u_lane0._1003_ NAND2x1_ASAP7_75t_L + PLACED ( 6480 2160 ) N ;
    - u_lane0._1004_ XOR2x2_ASAP7_75t_R + PLACED ( 7560 2160 ) N ;
    - u_lane0._1005_ INVx1_ASAP7_75t_R + PLACED ( 8640 2160 ) N ;
    - u_lane0._1006_ BUFx2_ASAP7_75t_L + PLACED ( 9720 2160 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + PLACED ( 10800 2160 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 11880 2160 ) N ;
    - u_lane0.u_stack0.u_ram fakeram_256x128 + FIXED ( 2160 2160 ) N ;
END COMPONENTS
END DESIGN
