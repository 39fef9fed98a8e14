VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pag ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 80000 ) ;
TRACKS X 9 DO 2222 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 2222 STEP 36 LAYER M1 ;
TRACKS X 9 DO 2222 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 297 STEP 270 LAYER M2 ;
TRACKS X 9 DO 2222 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 2222 STEP 36 LAYER M3 ;
TRACKS X 9 DO 2222 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 1667 STEP 48 LAYER M4 ;
TRACKS X 12 DO 1667 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 1667 STEP 48 LAYER M5 ;
TRACKS X 12 DO 1667 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 1250 STEP 64 LAYER M6 ;
TRACKS X 16 DO 1250 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 1250 STEP 64 LAYER M7 ;
TRACKS X 116 DO 999 STEP 80 LAYER M8 ;
TRACKS Y 116 DO 999 STEP 80 LAYER M8 ;
TRACKS X 116 DO 999 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 999 STEP 80 LAYER M9 ;
GCELLGRID X 0 DO 141 STEP 570 ;
GCELLGRID Y 0 DO 141 STEP 570 ;
COMPONENTS 12 ;
    - driver_M2 BUFx2_ASAP7_75t_L + PLACED ( 4560 5700 ) N ;
    - load_M2 BUFx2_ASAP7_75t_L + PLACED ( 39900 5700 ) N ;
    - driver_M4 BUFx2_ASAP7_75t_L + PLACED ( 4560 17100 ) N ;
    - load_M4 BUFx2_ASAP7_75t_L + PLACED ( 39900 17100 ) N ;
    - driver_M6 BUFx2_ASAP7_75t_L + PLACED ( 4560 28500 ) N ;
    - load_M6 BUFx2_ASAP7_75t_L + PLACED ( 39900 28500 ) N ;
    - driver_M3 BUFx2_ASAP7_75t_L + PLACED ( 51300 4560 ) N ;
    - load_M3 BUFx2_ASAP7_75t_L + PLACED ( 51300 39900 ) N ;
    - driver_M5 BUFx2_ASAP7_75t_L + PLACED ( 54150 4560 ) N ;
    - load_M5 BUFx2_ASAP7_75t_L + PLACED ( 54150 39900 ) N ;
    - driver_M7 BUFx2_ASAP7_75t_L + PLACED ( 45600 4560 ) N ;
    - load_M7 BUFx2_ASAP7_75t_L + PLACED ( 45600 39900 ) N ;
END COMPONENTS
NETS 6 ;
    - net_M2 ( driver_M2 Y ) ( load_M2 A ) + USE SIGNAL ;
    - net_M4 ( driver_M4 Y ) ( load_M4 A ) + USE SIGNAL ;
    - net_M6 ( driver_M6 Y ) ( load_M6 A ) + USE SIGNAL ;
    - net_M3 ( driver_M3 Y ) ( load_M3 A ) + USE SIGNAL ;
    - net_M5 ( driver_M5 Y ) ( load_M5 A ) + USE SIGNAL ;
    - net_M7 ( driver_M7 Y ) ( load_M7 A ) + USE SIGNAL ;
END NETS
END DESIGN
