# Case of scripts/metal_holes.py: the met4 wires of net ring_small enclose a
# hole of 0.315 x 0.56 um (0.1764 um2, under the 0.2 um2 of rule m4.7), and
# those of ring_large one of 0.6 x 0.6 um (0.36 um2), which is kept.
# expect: ring_small met4 1300 1300 1615 1860
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN metal_holes ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
NETS 2 ;
    - ring_small
      + ROUTED met4 ( 1150 1150 ) ( * 2010 )
      NEW met4 ( 1765 1150 ) ( * 2010 )
      NEW met4 ( 1150 1150 ) ( 1765 * )
      NEW met4 ( 1150 2010 ) ( 1765 * ) ;
    - ring_large
      + ROUTED met4 ( 5150 5150 ) ( * 6050 )
      NEW met4 ( 6050 5150 ) ( * 6050 )
      NEW met4 ( 5150 5150 ) ( 6050 * )
      NEW met4 ( 5150 6050 ) ( 6050 * ) ;
END NETS
END DESIGN
