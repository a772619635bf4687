VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO dsib
  FOREIGN dsib 0 0 ;
  CLASS BLOCK ;
  SIZE 4290.84 BY 2037.42 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  22.26 22.08 27.26 2015.34 ;
      LAYER TopMetal1 ;
        RECT  4263.58 22.08 4268.58 2015.34 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  32.26 32.08 37.26 2005.34 ;
      LAYER TopMetal1 ;
        RECT  4253.58 32.08 4258.58 2005.34 ;
    END
  END VSS
  PIN axi_awvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2601.98 2036.7 2602.18 2037.42 ;
    END
  END axi_awvalid
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2601.02 2036.7 2601.22 2037.42 ;
    END
  END clk
  PIN lnka_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1018.4 0.72 1018.6 ;
    END
  END lnka_valid
  PIN lnkb_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  4290.12 1018.4 4290.84 1018.6 ;
    END
  END lnkb_valid
  PIN te
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2600.06 0 2600.26 0.72 ;
    END
  END te
  OBS
    LAYER Metal1 ;
      RECT 0.000 0.000 4290.840 2037.420 ;
    LAYER Metal2 ;
      RECT 0.000 0.000 4290.840 2037.420 ;
    LAYER Metal3 ;
      RECT 0.000 0.000 4290.840 2037.420 ;
    LAYER Metal4 ;
      RECT 0.000 0.000 4290.840 2037.420 ;
    LAYER Metal5 ;
      RECT 0.000 0.000 4290.840 2037.420 ;
    LAYER TopMetal1 ;
      RECT 0.000 0.000 4290.840 2037.420 ;
    LAYER TopMetal2 ;
      RECT 0.000 0.000 4290.840 2037.420 ;
    LAYER OVERLAP ;
      RECT 0.000 0.000 4290.840 2037.420 ;
  END
END dsib

END LIBRARY
