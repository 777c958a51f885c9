VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tm2_close_straps ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 100000 ) ;
SPECIALNETS 3 ;
- VDD ( * VDD )
  + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 20000 30000 ) ( 220000 30000 )
  + USE POWER ;
- VSS ( * VSS )
  + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 20000 44000 ) ( 220000 44000 )
  + USE GROUND ;
- VDDT ( * VDDT )
  + ROUTED TopMetal1 4000 + SHAPE STRIPE ( 240000 10000 ) ( 240000 90000 )
  + USE POWER ;
END SPECIALNETS
END DESIGN
