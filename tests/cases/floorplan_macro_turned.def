VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hakodate_clu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2320000 2500000 ) ;
ROW ROW_0 CoreSite 360000 362880 N DO 3333 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 360000 2135700 FS DO 3333 BY 1 STEP 480 0 ;
COMPONENTS 8 ;
    - u_core.u_sorter_ram_0.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 410000 362880 ) FS + HALO 10000 10000 10000 10000 ;
    - u_core.u_sorter_ram_1.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 410000 702650 ) N + HALO 10000 10000 10000 10000 ;
    - u_core.u_sorter_ram_2.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 410000 922420 ) N + HALO 10000 10000 10000 10000 ;
    - u_core.u_sorter_ram_3.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 410000 1262190 ) N + HALO 10000 10000 10000 10000 ;
    - u_core.u_queue_ram_1.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 410000 1481960 ) FS + HALO 10000 10000 10000 10000 ;
    - u_core.u_queue_ram_0.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 410000 1821730 ) N + HALO 10000 10000 10000 10000 ;
    - u_core.u_meta_ram.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 1175360 975520 ) FS + HALO 10000 10000 10000 10000 ;
    - u_core.u_sums_ram.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 1175360 1742880 ) N + HALO 10000 10000 10000 10000 ;
END COMPONENTS
END DESIGN
