# ============================================================================
# eco_function_picture.tcl : picture of a functional ECO's cells
# ============================================================================

source flow/common/kit.tcl
source flow/top/settings.tcl

foreach file [kit_lef_files] {
  read_lef $file
}
read_lef $::env(BANK_LEF)
read_def $::env(DEF)

set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set margin [expr {4 * $eco_halo}]

set added [dict create]
set report [open $::env(REPORT)]
foreach line [split [read $report] "\n"] {
  if {[regexp {^added (\S+) } $line -> name]} {
    dict set added $name 1
  }
}
close $report

# The fence, or with AREA set to added the cells that the ECO copied in,
# without the buffers that repair spread along the spine, and a margin of
# four ring widths around it
if {[info exists ::env(AREA)] && $::env(AREA) eq "added"} {
  set x1 1e12
  set y1 1e12
  set x2 -1e12
  set y2 -1e12
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $added $name] && ![string match *buffer_* $name]} {
      set box [$inst getBBox]
      set x1 [expr {min($x1, [$box xMin])}]
      set y1 [expr {min($y1, [$box yMin])}]
      set x2 [expr {max($x2, [$box xMax])}]
      set y2 [expr {max($y2, [$box yMax])}]
    }
  }
} else {
  set fence [lindex [[$block findRegion $eco_group] getBoundaries] 0]
  lassign [list [$fence xMin] [$fence yMin] [$fence xMax] [$fence yMax]] x1 y1 x2 y2
}
set area [list [expr {$x1 / double($dbu) - $margin}] [expr {$y1 / double($dbu) - $margin}] \
               [expr {$x2 / double($dbu) + $margin}] [expr {$y2 / double($dbu) + $margin}]]

# The base's group cells in the first highlight colour, the ECO's cells and
# flops in the second, and the clock leaves in the third. Cells that a plan
# lets the ECO place again take the fourth.
set replaced [dict create]
if {[info exists ::env(PLAN)]} {
  source $::env(PLAN)
  if {[info exists eco_replace_cells]} {
    foreach name $eco_replace_cells {
      dict set replaced $name 1
    }
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $added [string map {\\ {}} $name]]} {
    gui::highlight_inst $name 1
  } elseif {[$inst getGroup] ne "NULL" && [[$inst getGroup] getName] eq $eco_group} {
    gui::highlight_inst $name 0
  } elseif {[dict exists $replaced $name]} {
    gui::highlight_inst $name 3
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
