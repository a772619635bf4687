VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN metal_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
ROW ROW_0 CoreSite 0 0 N DO 80 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
    - flop sg13g2_sdfrbpq_1 + PLACED ( 2400 0 ) N ;
    - logic sg13g2_nand2_1 + PLACED ( 9600 0 ) N ;
    - spare_tie sg13g2_tielo + FIXED ( 19200 0 ) N ;
    - spare_inv sg13g2_inv_1 + FIXED ( 21120 0 ) N ;
    - spare_nand sg13g2_nand2_1 + FIXED ( 22560 0 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 0 10000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 0 ) ( 40000 0 ) ;
END SPECIALNETS
NETS 6 ;
    - clk ( PIN clk ) ( flop CLK ) + USE CLOCK
      + ROUTED Metal3 ( 0 10000 ) ( 2880 * )
      NEW Metal2 ( 3360 10000 ) ( * 1900 )
      NEW Metal2 ( 2880 10000 ) Via2_YX
      NEW Metal1 ( 2880 1900 ) Via1_XY ;
    - d_old ( logic Y ) ( spare_inv A ) + USE SIGNAL
      + ROUTED Metal2 ( 10080 1700 ) ( * 6200 )
      NEW Metal3 ( 10080 6200 ) ( 21360 * )
      NEW Metal2 ( 21360 6200 ) ( * 2100 )
      NEW Metal2 ( 10080 6200 ) Via2_YX
      NEW Metal2 ( 21360 6200 ) Via2_YX
      NEW Metal1 ( 10080 1700 ) Via1_XY
      NEW Metal1 ( 21360 2100 ) Via1_XY ;
    - metal_guard_d_n ( spare_inv Y ) ( spare_nand A ) + USE SIGNAL
      + ROUTED Metal2 ( 21840 2300 ) ( 22800 * )
      NEW Metal1 ( 21840 2300 ) Via1_XY
      NEW Metal1 ( 22800 2300 ) Via1_XY ;
    - metal_guard_d ( spare_nand Y ) ( flop D ) + USE SIGNAL
      + ROUTED Metal2 ( 23280 2500 ) ( * 7400 )
      NEW Metal3 ( 3840 7400 ) ( 23280 * )
      NEW Metal2 ( 3840 7400 ) ( * 1700 )
      NEW Metal2 ( 23280 7400 ) Via2_YX
      NEW Metal2 ( 3840 7400 ) Via2_YX
      NEW Metal1 ( 23280 2500 ) Via1_XY
      NEW Metal1 ( 3840 1700 ) Via1_XY ;
    - rst_n ( logic A ) ( spare_nand B ) + USE SIGNAL
      + ROUTED Metal2 ( 9840 1500 ) ( * 5000 )
      NEW Metal3 ( 9840 5000 ) ( 23040 * )
      NEW Metal2 ( 23040 5000 ) ( * 1600 )
      NEW Metal2 ( 9840 5000 ) Via2_YX
      NEW Metal2 ( 23040 5000 ) Via2_YX
      NEW Metal1 ( 9840 1500 ) Via1_XY
      NEW Metal1 ( 23040 1600 ) Via1_XY ;
    - spare_tie_net ( spare_tie L_LO ) + USE SIGNAL ;
END NETS
END DESIGN
