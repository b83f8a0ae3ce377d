VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 3 ;
    - driver INVx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - load INVx1_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - spare NAND2x1_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 576 + SHAPE STRIPE ( 0 8000 ) ( 10000 8000 ) ;
END SPECIALNETS
NETS 3 ;
    - eco ( driver Y ) ( load A ) ( spare A ) + USE SIGNAL
      + ROUTED M2 ( 1100 1200 ) ( 3100 * )
      NEW M3 ( 3100 1200 ) ( * 1400 )
      NEW M2 ( 3100 1200 ) VIA23
      NEW M1 ( 1100 1200 ) VIA12
      NEW M1 ( 5100 1200 ) VIA12 ;
    - long ( load Y ) ( driver A ) + USE SIGNAL
      + ROUTED M5 ( 1000 3000 ) ( 5000 * )
      NEW M6 ( 5000 3000 ) ( * 6000 )
      NEW M5 ( 5000 3000 ) VIA56 ;
    - other ( spare Y ) + USE SIGNAL
      + ROUTED M2 ( 3100 1500 ) ( 3400 * ) ;
END NETS
END DESIGN
