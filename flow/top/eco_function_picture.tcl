# ============================================================================
# eco_function_picture.tcl : picture of the fence after the credit ECO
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

# The base's group cells in the first highlight colour, the ECO's cells and
# flops in the second, and the clock leaves in the third
set added [dict create]
set report [open $::env(REPORT)]
foreach line [split [read $report] "\n"] {
  if {[regexp {^added (\S+) } $line -> name]} {
    dict set added $name 1
  }
}
close $report
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $added [string map {\\ {}} $name]]} {
    gui::highlight_inst $name 1
  } elseif {[$inst getGroup] ne "NULL" && [[$inst getGroup] getName] eq $eco_group} {
    gui::highlight_inst $name 0
  }
}
for {set index 0} {$index < $eco_clock_leaves} {incr index} {
  gui::highlight_inst ${eco_clock_leaf}_${index}_buffer 2
}

# Wires hide the cells, so nets are left out of the picture.
save_image -area $area -resolution $::env(RESOLUTION) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Clock false} \
  $::env(PNG)
