VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_low_rvt ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 7 ;
    - u_buf0 BUFx2_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - u_buf1 BUFx2_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - u_buf2 BUFx2_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
    - u_buf3 BUFx2_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
    - u_inv0 INVx1_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - u_tap0 TAPCELL_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
    - u_tap1 TAPCELL_ASAP7_75t_R + PLACED ( 0 2160 ) N ;
END COMPONENTS
END DESIGN
