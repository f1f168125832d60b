VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tbe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 300000 ) ;
PINS 3 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER TopMetal1 ( -1100 -140000 ) ( 1100 140000 ) + FIXED ( 40000 150000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER TopMetal1 ( -1100 -140000 ) ( 1100 140000 ) + FIXED ( 80000 150000 ) N
      + PORT + LAYER TopMetal1 ( -1100 -60000 ) ( 1100 60000 ) + FIXED ( 160000 80000 ) N ;
    - VDD_SW + NET VDD_SW + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER TopMetal1 ( -1100 -60000 ) ( 1100 60000 ) + FIXED ( 120000 80000 ) N
      + PORT + LAYER TopMetal1 ( -1100 -60000 ) ( 1100 60000 ) + FIXED ( 240000 80000 ) N ;
END PINS
SPECIALNETS 3 ;
    - VDD + USE POWER
      + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 40000 10000 ) ( 40000 290000 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 160000 160000 ) ( 160000 290000 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 280000 10000 ) ( 280000 290000 )
      NEW Metal5 2400 + SHAPE STRIPE ( 10000 200000 ) ( 390000 200000 ) ;
    - VSS + USE GROUND
      + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 80000 10000 ) ( 80000 290000 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 200000 160000 ) ( 200000 290000 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 320000 10000 ) ( 320000 290000 ) ;
    - VDD_SW + USE POWER ;
END SPECIALNETS
END DESIGN
