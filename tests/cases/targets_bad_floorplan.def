VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lre ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 24840 24840 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 2160 22410 FS DO 380 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_core_reset.stage1$_DFF_P_ SDFHx1_ASAP7_75t_L ;
    - u_group.corrected$_DFF_P_ SDFHx1_ASAP7_75t_L ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2160 ) N ;
END COMPONENTS
END DESIGN
