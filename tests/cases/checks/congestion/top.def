VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5700 5700 ) ;
TRACKS X 32 DO 89 STEP 64 LAYER M7 ;
TRACKS Y 32 DO 89 STEP 64 LAYER M6 ;
TRACKS X 24 DO 118 STEP 48 LAYER M5 ;
TRACKS Y 24 DO 118 STEP 48 LAYER M4 ;
TRACKS X 18 DO 158 STEP 36 LAYER M3 ;
TRACKS Y 18 DO 158 STEP 36 LAYER M2 ;
TRACKS Y 18 DO 158 STEP 36 LAYER M2 ;
COMPONENTS 2 ;
    - u_cap.u_cap0.u_ram ram_small + FIXED ( 2280 2280 ) N ;
    - u_buf BUFx2_ASAP7_75t_R + PLACED ( 540 540 ) N ;
END COMPONENTS
END DESIGN
