VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 5 ;
    - u_tile0 stash_tile + FIXED ( 0 0 ) FN ;
    - u_tile1 stash_tile + FIXED ( 50000 0 ) N ;
    - u_buf0 BUFx2_ASAP7_75t_R + PLACED ( 1000 90000 ) N ;
    - u_buf1 BUFx2_ASAP7_75t_R + PLACED ( 2000 90000 ) N ;
    - u_buf2 BUFx2_ASAP7_75t_R + PLACED ( 3000 90000 ) N ;
END COMPONENTS
END DESIGN
