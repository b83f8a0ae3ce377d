# ============================================================================
# eco_picture.tcl : picture of the ECO fence and its surroundings
# ============================================================================

source flow/common/kit.tcl
source flow/top/settings.tcl

foreach file [kit_lef_files] {
  read_lef $file
}
read_lef $::env(BANK_LEF)
read_def $::env(DEF)

# The fence and a margin of four ring widths around it
set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set fence  [lindex [[$block findRegion $eco_group] getBoundaries] 0]
set margin [expr {4 * $eco_halo}]
set area   [list [expr {[$fence xMin] / double($dbu) - $margin}] [expr {[$fence yMin] / double($dbu) - $margin}] \
                 [expr {[$fence xMax] / double($dbu) + $margin}] [expr {[$fence yMax] / double($dbu) + $margin}]]

# Group cells in the first highlight colour, the clock leaf in the second
foreach inst [[$block findGroup $eco_group] getInsts] {
  gui::highlight_inst [$inst getName] 0
}
for {set index 0} {$index < $eco_clock_leaves} {incr index} {
  gui::highlight_inst ${eco_clock_leaf}_${index}_buffer 1
}

# Wires hide the cells, so nets are left out of the picture.
save_image -area $area -resolution $::env(RESOLUTION) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  $::env(PNG)
