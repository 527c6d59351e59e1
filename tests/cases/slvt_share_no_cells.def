VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 2 ;
    - u_tile0 stash_tile + FIXED ( 0 0 ) FN ;
    - u_tile1 stash_tile + FIXED ( 50000 0 ) N ;
END COMPONENTS
END DESIGN
