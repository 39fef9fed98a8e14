VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pag ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 5000 ) ;
COMPONENTS 12 ;
    - tap_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - fill_0 FILLER_ASAP7_75t_SL + SOURCE DIST + PLACED ( 1296 1080 ) N ;
    - fill_1 DECAPx2_ASAP7_75t_SL + SOURCE DIST + PLACED ( 1404 1080 ) N ;
    - u_0 INVx1_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - u_1 INVx1_ASAP7_75t_L + PLACED ( 2500 1080 ) N ;
    - u_2 BUFx2_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
    - u_3 NAND2xp5_ASAP7_75t_L + PLACED ( 3500 1080 ) N ;
    - u_4 SDFHx1_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
    - u_5 TIELOx1_ASAP7_75t_L + PLACED ( 6000 1080 ) N ;
    - u_6 INVx1_ASAP7_75t_SL + PLACED ( 6500 1350 ) FS ;
    - u_7 BUFx2_ASAP7_75t_SL + PLACED ( 7000 1350 ) FS ;
    - u_8 SDFHx1_ASAP7_75t_SL
      + PLACED ( 7500 1350 ) FS ;
END COMPONENTS
END DESIGN
