VERSION 5.8 ;
DESIGN bad ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 4 ;
- hold1 BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- hold2 BUFx2_ASAP7_75t_L + PLACED ( 1000 0 ) N ;
- hold3 BUFx2_ASAP7_75t_L + PLACED ( 2000 0 ) N ;
- logic1 INVx1_ASAP7_75t_L + PLACED ( 3000 0 ) N ;
END COMPONENTS
END DESIGN
