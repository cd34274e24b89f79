VERSION 5.8 ;
DESIGN ndr_close ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
NONDEFAULTRULES 1 ;
    - async_clear_2s
      + LAYER Metal2 WIDTH 200 SPACING 420 ;
END NONDEFAULTRULES
NETS 2 ;
    - clear ( PIN clear ) + USE SIGNAL + NONDEFAULTRULE async_clear_2s
      + ROUTED Metal2 ( 1000 1000 ) ( 1000 15000 ) ;
    - neighbour ( PIN neighbour ) + USE SIGNAL
      + ROUTED Metal2 ( 1500 1000 ) ( 1500 15000 ) ;
END NETS
END DESIGN
