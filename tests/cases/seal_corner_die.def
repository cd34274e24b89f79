VERSION 5.8 ;
DESIGN hakodate_clu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2340000 2500000 ) ;
END DESIGN
