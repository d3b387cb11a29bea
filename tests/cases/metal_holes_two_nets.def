# Case of scripts/metal_holes.py: a met3 hole of 0.315 x 0.56 um bounded by
# the wires of two nets, which no patch of one net may fill.
# expect: metal_holes: ERROR: met3 hole
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN metal_holes_two_nets ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
NETS 2 ;
    - side_a
      + ROUTED met3 ( 1150 1150 ) ( * 2010 )
      NEW met3 ( 1765 1150 ) ( * 2010 )
      NEW met3 ( 1150 1150 ) ( 1765 * ) ;
    - side_b
      + ROUTED met3 ( 1150 2010 ) ( 1765 * ) ;
END NETS
END DESIGN
