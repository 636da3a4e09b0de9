VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lre ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 172800 207360 ) ;
ROW ROW_1_1 asap7sc7p5t 2160 2160 N DO 3120 BY 1 STEP 54 0 ;
ROW ROW_752_1 asap7sc7p5t 2160 204930 FS DO 3120 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - u_group.u_table.u_ram fakeram_256x128 + FIXED ( 18198 2160 ) FN ;
    - u_ingress.u_header0.u_ram fakeram7_64x256 + FIXED ( 18198 157680 ) N ;
    - u_ingress.u_header1.u_ram fakeram7_64x256 + FIXED ( 51462 157680 ) FN ;
    - u_lane0.u_stack0.u_ram fakeram_256x128 + FIXED ( 102708 120960 ) E ;
    - u_lane0.u_stack1.u_ram fakeram_256x128 + FIXED ( 135432 120960 ) N ;
    - u_lane1.u_stack0.u_ram fakeram_256x128 + FIXED ( 102708 2160 ) FN ;
    - u_lane1.u_stack1.u_ram fakeram_256x128 + FIXED ( 135432 2200 ) N ;
    - u_walker.u_branch0.u_ram fakeram_256x128 + FIXED ( 53244 2160 ) FN ;
    - u_walker.u_branch1.u_ram fakeram_256x128 + FIXED ( 78000 2160 ) N ;
    - u_core_reset.stage1$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 86022 96390 ) FS ;
    - u_core_reset.stage2$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 35100 50220 ) FS ;
    - u_group.corrected$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 61506 96390 ) FS ;
END COMPONENTS
PINS 5 ;
    - hdr_window[0] + NET hdr_window[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 40000 207264 ) N ;
    - copy0_header[1] + NET copy0_header[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 172704 150012 ) N ;
    - copy0_header[0] + NET copy0_header[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -96 -16 ) ( 96 16 )
        + FIXED ( 172704 150400 ) N ;
    - copy1_valid + NET copy1_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 172704 180012 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -96 ) ( 96 12 )
        + FIXED ( 20000 207264 ) N ;
END PINS
END DESIGN
