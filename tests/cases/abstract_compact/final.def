VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dsib ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4290840 2037420 ) ;
PINS 7 ;
    - VDD + NET VDD + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -2500 -996630 ) ( 2500 996630 )
        + FIXED ( 24760 1018710 ) N
      + PORT
        + LAYER TopMetal1 ( -2500 -996630 ) ( 2500 996630 )
        + FIXED ( 4266080 1018710 ) N ;
    - VSS + NET VSS + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -2500 -986630 ) ( 2500 986630 )
        + FIXED ( 34760 1018710 ) N
      + PORT
        + LAYER TopMetal1 ( -2500 -986630 ) ( 2500 986630 )
        + FIXED ( 4256080 1018710 ) N ;
    - axi_awvalid + NET axi_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 2602080 2037060 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 2601120 2037060 ) N ;
    - lnka_valid + NET lnka_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1018500 ) N ;
    - lnkb_valid + NET lnkb_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 4290480 1018500 ) N ;
    - te + NET te + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 2600160 360 ) N ;
END PINS
END DESIGN
