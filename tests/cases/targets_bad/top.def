# Faulty top for check_targets.py: a 20 um channel, two overlapping banks, SLVT logic
VERSION 5.8 ;
DESIGN rxdll ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 270000 180000 ) ;
COMPONENTS 10 ;
    - u_bank0 rxdll_bank + FIXED ( 5000 5000 ) N ;
    - u_bank1 rxdll_bank + FIXED ( 65000 5000 ) N ;
    - u_bank2 rxdll_bank + FIXED ( 135000 5000 ) N ;
    - u_bank3 rxdll_bank + FIXED ( 183000 5000 ) N ;
    - u_bank4 rxdll_bank + FIXED ( 5000 115000 ) FS ;
    - u_bank5 rxdll_bank + FIXED ( 65000 115000 ) FS ;
    - u_bank6 rxdll_bank + FIXED ( 125000 115000 ) FS ;
    - u_bank7 rxdll_bank + FIXED ( 185000 115000 ) FS ;
    - spine_0 INVx1_ASAP7_75t_SL + PLACED ( 100000 90000 ) N ;
    - spine_1 BUFx2_ASAP7_75t_SL + PLACED ( 101000 90000 ) N ;
END COMPONENTS
END DESIGN
