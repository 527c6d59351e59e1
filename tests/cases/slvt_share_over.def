VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 5 ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - u_fast0 BUFx2_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
    - u_fast1 BUFx2_ASAP7_75t_SL + PLACED ( 3000 1080 ) N ;
    - u_tap TAPCELL_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
    - u_reg\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
END COMPONENTS
END DESIGN
