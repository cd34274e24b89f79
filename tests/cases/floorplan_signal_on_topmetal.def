VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hakodate_clu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2340000 2500000 ) ;
NETS 2 ;
    - u_core.rel_valid
      + ROUTED Metal2 ( 1000000 1000000 ) ( 1200000 * ) ;
    - u_core.hit_time[3]
      + ROUTED Metal4 ( 1100000 1000000 ) ( * 1200000 )
      NEW TopMetal1 ( 1100000 1200000 ) ( * 1400000 ) ;
END NETS
END DESIGN
