VERSION 5.8 ;
DESIGN ndr_patch_flush ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
NONDEFAULTRULES 1 ;
    - async_clear_2s
      + LAYER Metal5 WIDTH 200 SPACING 420 ;
END NONDEFAULTRULES
SPECIALNETS 1 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal5 620 + SHAPE DRCFILL ( 4520 5000 ) ( 7270 5000 ) ;
END SPECIALNETS
NETS 1 ;
    - clear ( PIN clear ) + USE SIGNAL + NONDEFAULTRULE async_clear_2s
      + ROUTED Metal5 ( 1000 5000 ) ( 4000 5000 ) ;
END NETS
END DESIGN
