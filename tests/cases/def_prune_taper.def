VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 4 ;
    - driver INVx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - kept INVx1_ASAP7_75t_R + PLACED ( 7900 6900 ) N ;
    - lost_low INVx1_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - lost_high INVx1_ASAP7_75t_R + PLACED ( 3900 8900 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 576 + SHAPE STRIPE ( 0 8000 ) ( 10000 8000 ) ;
END SPECIALNETS
NETS 3 ;
    - credit ( driver Y ) ( kept A ) + USE SIGNAL
      + ROUTED M2 ( 1100 1200 ) ( 3000 * )
      NEW M2 ( 3000 1200 ) ( 5100 * ) TAPER
      NEW M1 ( 1100 1200 ) VIA12
      NEW M1 ( 5100 1200 ) VIA12
      NEW M2 ( 3000 1200 ) VIA23
      NEW M3 ( 3000 1200 ) ( * 3000 )
      NEW M3 ( 3000 3000 ) VIA34
      NEW M4 ( 3000 3000 ) VIA45
      NEW M5 ( 3000 3000 ) VIA56
      NEW M6 ( 3000 3000 ) ( * 9000 )
      NEW M6 ( 3000 7000 ) ( 8000 * )
      NEW M5 ( 8000 7000 ) VIA56
      NEW M4 ( 8000 7000 ) VIA45
      NEW M3 ( 8000 7000 ) VIA34
      NEW M2 ( 8000 7000 ) VIA23
      NEW M1 ( 8000 7000 ) VIA12
      NEW M2 ( 8000 7000 ) RECT ( -40 -9 0 9 )
      NEW M5 ( 3000 9000 ) VIA56
      NEW M5 ( 3000 9000 ) ( 4000 * )
      NEW M4 ( 4000 9000 ) VIA45
      NEW M3 ( 4000 9000 ) VIA34
      NEW M2 ( 4000 9000 ) VIA23
      NEW M1 ( 4000 9000 ) VIA12 ;
    - other ( lost_low A ) ( lost_high A ) + USE SIGNAL
      + ROUTED M2 ( 5100 1500 ) ( 5300 * ) ;
    - low ( lost_low Y ) ( kept Y ) + USE SIGNAL
      + ROUTED M2 ( 5100 1400 ) ( 7900 * )
      NEW M3 ( 7900 1400 ) ( * 6800 )
      NEW M2 ( 7900 1400 ) VIA23
      NEW M1 ( 5100 1400 ) VIA12
      NEW M2 ( 7900 6800 ) VIA23
      NEW M1 ( 7900 6800 ) VIA12 ;
END NETS
END DESIGN
