# ============================================================================
# spares_picture.tcl : picture of the spine with the spare cells marked
# ============================================================================

source flow/common/kit.tcl

foreach file [kit_lef_files] {
  read_lef $file
}
read_lef $::env(BANK_LEF)
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Spare gates in the first highlight colour, spare flops in the second and
# ties in the third, as the inventory lists them
set spine_low  1e12
set spine_high -1e12
set file [open $::env(INVENTORY)]
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#" || [lindex $line 0] eq "master"} {
    continue
  }
  lassign $line master name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "spares_picture: $name of the inventory is not in the layout"
  }
  if {[string match TIE* $master]} {
    gui::highlight_inst $name 2
  } elseif {[string match SDF* $master]} {
    gui::highlight_inst $name 1
  } else {
    gui::highlight_inst $name 0
  }
}
close $file

# The rows between the bank rows, with a margin of two rows
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] > [[$block getDieArea] dx] / 2} {
    set spine_low  [expr {min($spine_low, [$box yMin])}]
    set spine_high [expr {max($spine_high, [$box yMax])}]
  }
}
set die [$block getDieArea]
set margin 0.54
set area [list [expr {[$die xMin] / double($dbu)}] [expr {$spine_low / double($dbu) - $margin}] \
               [expr {[$die xMax] / double($dbu)}] [expr {$spine_high / double($dbu) + $margin}]]

# Wires hide the cells, so nets are left out of the picture.
save_image -area $area -resolution $::env(RESOLUTION) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Clock false} \
  $::env(PNG)
