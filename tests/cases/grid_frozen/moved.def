VERSION 5.8 ;
DESIGN grid_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 10000 20000 ) ( 90000 20000 )
      NEW TopMetal1 5000 + SHAPE STRIPE ( 20000 0 ) ( 20000 100000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 10000 42000 ) ( 90000 42000 ) ;
END SPECIALNETS
END DESIGN
