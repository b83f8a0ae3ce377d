# ============================================================================
# eco_metal_picture.tcl : picture of a metal-only ECO's spares and nets
# ============================================================================

source flow/common/kit.tcl

foreach file [kit_lef_files] {
  read_lef $file
}
read_lef $::env(BANK_LEF)
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Spares taken in the first highlight colour, new nets in the second, the
# nets that lost or gained pins in the third and the ties' nets in the fourth
set x1 1e12
set y1 1e12
set x2 -1e12
set y2 -1e12
proc grow {box} {
  global x1 y1 x2 y2
  set x1 [expr {min($x1, [$box xMin])}]
  set y1 [expr {min($y1, [$box yMin])}]
  set x2 [expr {max($x2, [$box xMax])}]
  set y2 [expr {max($y2, [$box yMax])}]
}

set file [open $::env(SPARES)]
foreach line [lrange [split [read $file] "\n"] 2 end] {
  if {[llength $line] == 0} {
    continue
  }
  set name [lindex $line 0]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_metal_picture: spare $name is not in the layout"
  }
  gui::highlight_inst $name 0
  grow [$inst getBBox]
}
close $file

set colour [dict create new 1 lost 2 gained 2 tie 3]
set file [open $::env(NETS)]
foreach line [split [read $file] "\n"] {
  if {![regexp {^(\S+) (\S+)$} $line -> kind name] || [string index $line 0] eq "#"} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_metal_picture: net $name is not in the layout"
  }
  gui::highlight_net $name [dict get $colour $kind]
  if {$kind ne "tie"} {
    foreach iterm [$net getITerms] {
      grow [[$iterm getInst] getBBox]
    }
  }
}
close $file

set margin 2.0
set area [list [expr {$x1 / double($dbu) - $margin}] [expr {$y1 / double($dbu) - $margin}] \
               [expr {$x2 / double($dbu) + $margin}] [expr {$y2 / double($dbu) + $margin}]]
puts "eco_metal_picture: area $area um"

# Other wires are left out, so that the ECO's nets stand out over the cells.
save_image -area $area -resolution $::env(RESOLUTION) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Misc/Instances/Pins false} \
  -display_option {Misc/Instances/Blockages false} \
  $::env(PNG)
