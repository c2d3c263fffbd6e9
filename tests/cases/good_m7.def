VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN good_m7 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
NETS 2 ;
    - wire0 + USE SIGNAL
      + ROUTED M7 ( 2000 1000 ) ( * 9000 ) ;
    - wire1 + USE SIGNAL
      + ROUTED M7 ( 2064 1000 ) ( * 9000 ) ;
END NETS
END DESIGN
