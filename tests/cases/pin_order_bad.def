VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
PINS 2 ;
    - edge_pin + NET edge_pin + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 0 ) ( 42 84 )
        + PLACED ( 42 5000 ) N ;
    - inner_pin + NET inner_pin + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 0 ) ( 42 84 )
        + PLACED ( 10000 5000 ) N ;
END PINS
END DESIGN
