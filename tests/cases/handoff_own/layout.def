# ============================================================================
# layout.def    Die five microns taller than the abstract
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN stack_test_e4 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 45000 ) ;
PINS 6 ;
END PINS
END DESIGN
