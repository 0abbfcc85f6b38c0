VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN conwy_bpu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
COMPONENTS 8 ;
    - u_a INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - u_b INVx1_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - u_c NAND2xp5_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
    - u_d BUFx2_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - u_e BUFx2_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - u_f DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 2160 ) N ;
    - u_g TAPCELL_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
    - u_h TAPCELL_ASAP7_75t_R + PLACED ( 7560 1080 ) N ;
END COMPONENTS
END DESIGN
