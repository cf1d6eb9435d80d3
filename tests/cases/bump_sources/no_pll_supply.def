VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bba_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD )
      + ROUTED M9 1600 + SHAPE STRIPE ( 10000 0 ) ( 10000 50000 )
      NEW M9 1600 + SHAPE STRIPE ( 30000 0 ) ( 30000 50000 )
      + USE POWER ;
    - VSS ( * VSS )
      + ROUTED M9 1600 + SHAPE STRIPE ( 14000 0 ) ( 14000 50000 )
      NEW M9 1600 + SHAPE STRIPE ( 34000 0 ) ( 34000 50000 )
      + USE GROUND ;
END SPECIALNETS
END DESIGN
