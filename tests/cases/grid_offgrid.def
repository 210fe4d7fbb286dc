VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN salmon_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5394240 1253060 ) ;
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( 5000 1000000 ) ( 5141628 1004000 )
        + FIXED ( 0 0 ) N
      + PORT
        + LAYER TopMetal2 ( 5000 1100000 ) ( 5141625 1104000 )
        + FIXED ( 0 0 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( 5000 1010000 ) ( 5141625 1014000 )
        + FIXED ( 0 0 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD )
      + ROUTED TopMetal2 4000 + SHAPE STRIPE ( 5000 1002000 ) ( 5141628 1002000 )
      NEW TopMetal2 4000 + SHAPE STRIPE ( 5000 1102000 ) ( 5141625 1102000 )
      + USE POWER ;
    - VSS ( * VSS )
      + ROUTED TopMetal2 4000 + SHAPE STRIPE ( 5000 1012000 ) ( 5141625 1012000 )
      + USE GROUND ;
END SPECIALNETS
END DESIGN
