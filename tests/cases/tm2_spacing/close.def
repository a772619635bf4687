VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tm2_close ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED TopMetal2 6000 + SHAPE STRIPE ( 10000 20000 ) ( 90000 20000 ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED TopMetal2 6000 + SHAPE STRIPE ( 10000 30000 ) ( 90000 30000 ) ;
END SPECIALNETS
END DESIGN
