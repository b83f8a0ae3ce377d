# Faulty bank for check_targets.py: 11% utilization, 3 of 4 cells SLVT
VERSION 5.8 ;
DESIGN rxdll_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 57510 60480 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1065 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 60210 FS DO 1065 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - even_sram fakeram_256x64 + FIXED ( 0 0 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 20000 0 ) N ;
    - cell_0 INVx1_ASAP7_75t_SL + PLACED ( 30000 0 ) N ;
    - cell_1 NAND2xp5_ASAP7_75t_SL + PLACED ( 31000 0 ) N ;
    - cell_2 BUFx2_ASAP7_75t_SL + PLACED ( 32000 0 ) N ;
    - cell_3 INVx1_ASAP7_75t_R + PLACED ( 33000 0 ) N ;
END COMPONENTS
END DESIGN
