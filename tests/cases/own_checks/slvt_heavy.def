VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7560 2700 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1350 ) FS ;
    - fast_inverter INVx2_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - fast_nand NAND2x1_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
    - slow_inverter INVx2_ASAP7_75t_L + PLACED ( 2160 1350 ) FS ;
    - slow_buffer BUFx2_ASAP7_75t_L + PLACED ( 3240 1350 ) FS ;
END COMPONENTS
END DESIGN
