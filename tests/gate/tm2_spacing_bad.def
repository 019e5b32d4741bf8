# ------------------------------------------------------------------
# tm2_spacing_bad.def  Deliberate bad input of the TM2.bR check
# ------------------------------------------------------------------
# Only the first pair breaks the rule: 6 um straps 4 um apart over
# 150 um. The 5 um straps are not wider than 5 um, and the last pair
# runs side by side for 40 um only.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tm2_spacing_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 200000 ) ;
SPECIALNETS 2 ;
    - VDD_SW + USE POWER
      + ROUTED TopMetal2 6000 + SHAPE STRIPE ( 10000 20000 ) ( 160000 20000 )
      NEW TopMetal2 5000 + SHAPE STRIPE ( 10000 60000 ) ( 160000 60000 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 10000 120000 ) ( 50000 120000 ) ;
    - VSS + USE GROUND
      + ROUTED TopMetal2 6000 + SHAPE STRIPE ( 10000 30000 ) ( 160000 30000 )
      NEW TopMetal2 5000 + SHAPE STRIPE ( 10000 69000 ) ( 160000 69000 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 10000 130000 ) ( 50000 130000 ) ;
END SPECIALNETS
END DESIGN
