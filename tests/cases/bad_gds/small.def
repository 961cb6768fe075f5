VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cobija_bf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 40000 ) ( 25000 40000 ) ( 25000 25000 ) ( 40000 25000 ) ( 40000 0 ) ;
COMPONENTS 2 ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 5000 5000 ) N ;
    - u_mem fakeram_256x64 + FIXED ( 10000 10000 ) N ;
END COMPONENTS
END DESIGN
