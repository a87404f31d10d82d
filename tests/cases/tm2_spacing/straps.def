VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN straps ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 220000 ) ;
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED + RECT TopMetal2 ( 100000 0 ) ( 110000 200000 )
  + ROUTED + RECT TopMetal2 ( 200000 0 ) ( 202000 200000 )
  + ROUTED + RECT TopMetal2 ( 300000 0 ) ( 310000 40000 ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED + RECT TopMetal2 ( 113000 20000 ) ( 123000 180000 )
  + ROUTED + RECT TopMetal2 ( 128000 0 ) ( 138000 200000 )
  + ROUTED + RECT TopMetal2 ( 204000 0 ) ( 206000 200000 )
  + ROUTED + RECT TopMetal2 ( 312000 0 ) ( 322000 40000 ) ;
END SPECIALNETS
END DESIGN
