VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vsma_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 0 ) ( 20000 10000 ) ( 10000 10000 ) ( 10000 20000 ) ( 0 20000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 370 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - flop_plain DFFHQNx1_ASAP7_75t_L + PLACED ( 1000 0 ) N ;
    - flop_scan SDFHx1_ASAP7_75t_L + PLACED ( 3000 0 ) N ;
    - enable_buffer BUFx2_ASAP7_75t_SL + PLACED ( 6000 0 ) N ;
    - inverter INVx1_ASAP7_75t_SL + PLACED ( 7000 0 ) N ;
    - scale_memory fakeram7_256x32 + FIXED ( 12000 0 ) FN ;
END COMPONENTS
PINS 3 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 1000 19904 ) S ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -18 ) ( 9 18 )
        + PLACED ( 5000 18 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -32 ) ( 16 32 )
        + PLACED ( 8000 32 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 0 5000 ) ( 4000 8000 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD + USE POWER
      + ROUTED M7 288 + SHAPE STRIPE ( 0 5000 ) ( 20000 5000 ) ;
END SPECIALNETS
NETS 3 ;
    - scan_en ( PIN scan_en ) ( enable_buffer A ) + USE SIGNAL ;
    - held_low ( inverter Y ) ( flop_plain D ) ( flop_scan D ) ( flop_scan SE ) + USE SIGNAL ;
    - out_valid ( PIN out_valid ) ( flop_scan QN ) + USE SIGNAL ;
END NETS
END DESIGN
