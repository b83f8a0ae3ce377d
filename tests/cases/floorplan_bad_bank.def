# floorplan_bad_bank.def : hand-written bank layout with one floorplan or scan fault of each kind
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxdll_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 57510 77760 ) ;

# Row piece inside the west SRAM's halo
ROW ROW_0 asap7sc7p5t 0 48060 N DO 1065 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 20250 N DO 300 BY 1 STEP 54 0 ;

COMPONENTS 5 ;
# West SRAM unmirrored, so its pins face the die edge
- sram_west fakeram_256x64 + FIXED ( 0 0 ) N ;
# East SRAM lifted off the outer edge
- sram_east fakeram_256x64 + FIXED ( 40790 5000 ) N ;
# Plain flop, inside the west halo
- plain_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 18036 30240 ) N ;
# Half the logic cells SLVT
- scan_flop SDFHx1_ASAP7_75t_SL + PLACED ( 30024 60210 ) N ;
- tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 48060 ) N ;
END COMPONENTS

PINS 10 ;
# Column pin on the spine edge
- pcs_valid + NET pcs_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 20016 77760 ) N ;
# Read column beside the SRAM keep-out
- rd_column[0] + NET rd_column[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -48 -12 ) ( 0 12 ) + PLACED ( 57510 10008 ) N ;
# Spine pin above the bank's top layer
- lcrc_term[0] + NET lcrc_term[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M6 ( -12 -64 ) ( 12 0 ) + PLACED ( 30012 77760 ) N ;
# Three scan inputs for four scan outputs
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 40020 77760 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 40116 77760 ) N ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 40212 77760 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 41028 77760 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 41124 77760 ) N ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 41220 77760 ) N ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 41316 77760 ) N ;
END PINS

# Keep-out of the east SRAM missing
BLOCKAGES 1 ;
- PLACEMENT RECT ( 0 0 ) ( 21720 47000 ) ;
END BLOCKAGES

SPECIALNETS 2 ;
# Strap above the bank's top supply layer
- VDD ( * VDD ) + USE POWER
  + ROUTED M6 288 + SHAPE STRIPE ( 1000 0 ) ( 1000 77760 ) ;
# Strap under the scan_in[0] pin
- VSS ( * VSS ) + USE GROUND
  + ROUTED M5 120 + SHAPE STRIPE ( 40020 0 ) ( 40020 77760 ) ;
END SPECIALNETS

END DESIGN
