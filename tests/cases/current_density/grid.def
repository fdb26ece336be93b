VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN density_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
VIAS 1 ;
    - via1_two + RECT Metal1 ( -500 -220 ) ( 500 220 ) + RECT Via1 ( -305 -95 ) ( -115 95 )
      + RECT Via1 ( 115 -95 ) ( 305 95 ) + RECT Metal2 ( -500 -220 ) ( 500 220 ) ;
END VIAS
COMPONENTS 2 ;
    - below sg13g2_inv_1 + PLACED ( 5000 0 ) N ;
    - above sg13g2_inv_1 + PLACED ( 10000 3780 ) FS ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 3780 ) ( 40000 3780 )
      NEW Metal2 1000 + SHAPE STRIPE ( 20000 0 ) ( 20000 20000 )
      NEW Metal1 0 + SHAPE STRIPE ( 20000 3780 ) via1_two ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 7560 ) ( 40000 7560 )
      NEW Metal2 1000 + SHAPE STRIPE ( 30000 0 ) ( 30000 20000 )
      NEW Metal1 0 + SHAPE STRIPE ( 30000 7560 ) via1_two ;
END SPECIALNETS
END DESIGN
