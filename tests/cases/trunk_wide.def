VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trunk_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
NONDEFAULTRULES 1 ;
    - clock_trunk
      + LAYER Metal1 WIDTH 320 SPACING 360
      + LAYER Metal2 WIDTH 400 SPACING 420
      + LAYER Metal3 WIDTH 400 SPACING 420
      + LAYER Metal4 WIDTH 400 SPACING 420
      + LAYER Metal5 WIDTH 400 SPACING 420 ;
END NONDEFAULTRULES
COMPONENTS 8 ;
    - u_pad_clk.u_cell sg13g2_IOPadIn + FIXED ( 0 100000 ) E ;
    - clock_root sg13g2_buf_8 + PLACED ( 40000 100000 ) N ;
    - clock_left sg13g2_buf_4 + PLACED ( 80000 60000 ) N ;
    - clock_right sg13g2_buf_4 + PLACED ( 80000 140000 ) N ;
    - flop_0 sg13g2_dfrbpq_1 + PLACED ( 120000 50000 ) N ;
    - flop_1 sg13g2_dfrbpq_1 + PLACED ( 120000 70000 ) N ;
    - flop_2 sg13g2_dfrbpq_1 + PLACED ( 120000 130000 ) N ;
    - flop_3 sg13g2_dfrbpq_1 + PLACED ( 120000 150000 ) N ;
END COMPONENTS
NETS 4 ;
    - clk_pad ( u_pad_clk.u_cell p2c ) ( clock_root A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED Metal3 ( 10000 100400 ) ( 40300 * ) Via2_YX
      NEW Metal2 ( 40300 100400 ) ( * 100800 ) ;
    - clk_root ( clock_root X ) ( clock_left A ) ( clock_right A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED Metal4 ( 42000 100500 ) ( 42000 60500 ) Via3_XY
      NEW Metal3 ( 42000 60500 ) ( 80300 60500 )
      NEW Metal4 ( 42000 100500 ) ( 42000 140500 ) Via3_XY
      NEW Metal3 ( 42000 140500 ) ( 80300 140500 ) ;
    - clk_left ( clock_left X ) ( flop_0 CLK ) ( flop_1 CLK ) + USE CLOCK
      + ROUTED Metal2 ( 82000 60500 ) ( 82000 50500 )
      NEW Metal2 ( 82000 60500 ) ( 82000 70500 ) ;
    - clk_right ( clock_right X ) ( flop_2 CLK ) ( flop_3 CLK ) + USE CLOCK
      + ROUTED Metal2 ( 82000 140500 ) ( 82000 130500 )
      NEW Metal2 ( 82000 140500 ) ( 82000 150500 ) ;
END NETS
END DESIGN
