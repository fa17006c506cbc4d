VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tic_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 155520 379620 ) ;
COMPONENTS 14 ;
    - u_cal.u_coef_a.u_ram fakeram7_128x64 + FIXED ( 25460 354240 ) FN ;
    - u_cal.u_coef_b.u_ram fakeram7_128x64 + FIXED ( 76950 354240 ) N ;
    - u_cap.u_cap0.u_ram fakeram_256x128 + FIXED ( 136080 285120 ) N ;
    - u_cap.u_cap1.u_ram fakeram_256x128 + FIXED ( 136080 198720 ) N ;
    - u_cap.u_cap2.u_ram fakeram_256x128 + FIXED ( 136080 88560 ) N ;
    - u_cap.u_cap3.u_ram fakeram_256x128 + FIXED ( 136080 2160 ) N ;
    - u_lane0 tic_lane + FIXED ( 17280 298080 ) N ;
    - u_lane1 tic_lane + FIXED ( 17280 257040 ) N ;
    - u_lane2 tic_lane + FIXED ( 17280 216000 ) N ;
    - u_lane3 tic_lane + FIXED ( 17280 174960 ) N ;
    - u_lane4 tic_lane + FIXED ( 17280 133920 ) N ;
    - u_lane5 tic_lane + FIXED ( 17280 92880 ) N ;
    - u_lane6 tic_lane + FIXED ( 17280 51840 ) N ;
    - u_lane7 tic_lane + FIXED ( 17280 10800 ) N ;
END COMPONENTS
END DESIGN
