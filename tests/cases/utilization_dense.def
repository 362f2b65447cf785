VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_dense ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 540 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 40 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 0 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 0 270 ) FS ;
    - flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 108 0 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 108 270 ) FS ;
    - buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 1458 0 ) N ;
    - buffer_1 BUFx2_ASAP7_75t_L + PLACED ( 1458 270 ) FS ;
END COMPONENTS
END DESIGN
