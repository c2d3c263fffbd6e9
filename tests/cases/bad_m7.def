VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_m7 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
NETS 3 ;
    - wire0 + USE SIGNAL
      + ROUTED M7 ( 2000 1000 ) ( * 9000 ) ;
    - wire1 + USE SIGNAL
      + ROUTED M7 ( 2064 1000 ) ( * 9000 ) ;
    - wire2 + USE SIGNAL
      + ROUTED M7 ( 1936 1000 ) ( * 9000 ) ;
END NETS
END DESIGN
