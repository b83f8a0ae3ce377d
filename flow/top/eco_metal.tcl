# ============================================================================
# eco_metal.tcl : metal-only ECO netlist edit on spare cells
# ============================================================================

source flow/common/kit.tcl
source flow/top/settings.tcl
source flow/top/scenes.tcl

set_thread_count $::env(THREADS)
read_corners
read_db $::env(IN).odb
set ::clock_tree_built 1
read_modes
set_kit_rc

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
source $::env(PLAN)

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_metal: no net $name in the layout"
  }
  return $net
}

# Cells are released for the edit alone, nets for good, since a held net
# would keep the router off it.
proc release {object} {
  global held
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    dict set held $object 1
  }
}
set held [dict create]

# ----------------------------------------------------------------------------
# Free spares by master
# ----------------------------------------------------------------------------

# A spare is free while its output is open.
set free [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || [string match spare_tie_* $name]} {
    continue
  }
  set open 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set open 0
    }
  }
  if {$open} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}
dict for {master insts} $free {
  puts "eco_metal: [llength $insts] free spares of $master"
}

# ----------------------------------------------------------------------------
# Gates of the plan on the nearest free spares
# ----------------------------------------------------------------------------

# Cells met by a new net so far: the spares already taken for it and the
# loads that move onto it
set new_net_cells [dict create]
foreach rewire $eco_rewires {
  lassign $rewire inst_name pin source old_net
  lassign $source kind net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco_metal: no instance $inst_name in the layout"
  }
  dict lappend new_net_cells $net_name $inst
}

set new_nets    [dict create]
set gained_nets [dict create]
set lost_nets   [dict create]
set tie_nets    [dict create]
set used        {}
set choices     {}

foreach gate $eco_spare_gates {
  lassign $gate gate_name master pins

  # The centre of the cells on each pin's net, averaged over the pins
  set sum_x 0.0
  set sum_y 0.0
  set counted 0
  dict for {pin source} $pins {
    lassign $source kind net_name
    set cells {}
    if {$kind eq "net"} {
      foreach iterm [[find_net $net_name] getITerms] {
        lappend cells [$iterm getInst]
      }
    } elseif {[dict exists $new_net_cells $net_name]} {
      set cells [dict get $new_net_cells $net_name]
    }
    if {[llength $cells] == 0} {
      continue
    }
    set x 0.0
    set y 0.0
    foreach inst $cells {
      lassign [centre $inst] cell_x cell_y
      set x [expr {$x + $cell_x}]
      set y [expr {$y + $cell_y}]
    }
    set sum_x [expr {$sum_x + $x / [llength $cells]}]
    set sum_y [expr {$sum_y + $y / [llength $cells]}]
    incr counted
  }
  if {$counted == 0} {
    error "eco_metal: gate $gate_name meets no placed cell"
  }
  set target_x [expr {$sum_x / $counted}]
  set target_y [expr {$sum_y / $counted}]

  set best ""
  set best_distance -1
  foreach inst [expr {[dict exists $free $master] ? [dict get $free $master] : {}}] {
    if {[lsearch -exact $used $inst] >= 0} {
      continue
    }
    lassign [centre $inst] x y
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco_metal: no free spare of $master for $gate_name"
  }
  lappend used $best
  release $best

  # Ties off the used inputs, then the pins onto the plan's nets
  dict for {pin source} $pins {
    lassign $source kind net_name
    set iterm [$best findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco_metal: $master has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      if {![string match spare_tie_net_* [$old getName]]} {
        error "eco_metal: [$best getName]/$pin is on [$old getName], not on a tie"
      }
      release $old
      $iterm disconnect
      dict set tie_nets [$old getName] $old
    }
    if {$kind eq "new"} {
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
      }
      dict set new_nets $net_name $net
      dict lappend new_net_cells $net_name $best
    } else {
      set net [find_net $net_name]
      release $net
      dict set gained_nets $net_name $net
    }
    if {[$iterm isOutputSignal]} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          error "eco_metal: new net $net_name already has a driver, [[$other getInst] getName]"
        }
      }
    }
    $iterm connect $net
  }
  lassign [centre $best] x y
  lappend choices [list [$best getName] $master [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $gate_name \
    [expr {$best_distance / double($dbu)}]]
  puts [format "eco_metal: %s (%s) on %s at %.3f %.3f um, %.2f um from its nets' cells" $gate_name $master \
    [$best getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$best_distance / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Loads onto the new nets
# ----------------------------------------------------------------------------

foreach rewire $eco_rewires {
  lassign $rewire inst_name pin source old_net
  lassign $source kind net_name
  set inst  [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $old_net} {
    error "eco_metal: $inst_name/$pin is not on $old_net"
  }
  if {![dict exists $new_nets $net_name]} {
    error "eco_metal: $inst_name/$pin moves to $net_name, which no spare drives"
  }
  release $inst
  release [$iterm getNet]
  dict set lost_nets $old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $new_nets $net_name]
  puts "eco_metal: $inst_name/$pin moves from $old_net to $net_name"
}

# Cells are held again; the nets that change stay free for the router.
dict for {object flag} $held {
  if {[string match *dbInst* $object]} {
    $object setDoNotTouch 1
  }
}

# ----------------------------------------------------------------------------
# Nets to route
# ----------------------------------------------------------------------------

# Every changed net keeps its wires here. A net that lost a pin is cut back
# to the pins it keeps from its DEF (flow/top/def_prune.py), which this
# session gives each such net's pins after the change, by metal and box. A
# net that only gained a pin keeps its wires, which the router extends, so
# that wires on the held layers above either kind stay.
set file [open $::env(PINS) w]
puts $file "# Pins of the nets that lost a pin, after the change, written by flow/top/eco_metal.tcl: net pin metal box"
foreach group [list $lost_nets $tie_nets] {
  foreach name [lsort [dict keys $group]] {
    set net [dict get $group $name]
    set rows 0
    foreach iterm [$net getITerms] {
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      foreach shape [$iterm getGeometries] {
        lassign $shape layer rect
        puts $file [join [list $name $pin [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] " "]
        incr rows
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          puts $file [join [list $name [$bterm getName] [[$box getTechLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]] " "]
          incr rows
        }
      }
    }
    if {$rows == 0} {
      puts $file "$name -"
    }
  }
}
close $file
foreach {label group} [list new $new_nets lost $lost_nets tie $tie_nets gained $gained_nets] {
  puts "eco_metal: [dict size $group] $label nets: [lsort [dict keys $group]]"
}

set file [open $::env(NETS) w]
puts $file "# Nets that the metal-only ECO changes, by kind, written by flow/top/eco_metal.tcl"
foreach {label group} [list new $new_nets lost $lost_nets tie $tie_nets gained $gained_nets] {
  foreach name [lsort [dict keys $group]] {
    if {$label eq "gained" && ([dict exists $lost_nets $name] || [dict exists $tie_nets $name])} {
      continue
    }
    puts $file "$label $name"
  }
}
close $file

set file [open $::env(SPARES) w]
puts $file "# Spares taken by the metal-only ECO, written by flow/top/eco_metal.tcl. Place is the cell's centre in um."
puts $file [join {instance master x_um y_um gate distance_um} "\t"]
foreach choice $choices {
  lassign $choice name master x y gate distance
  puts $file [join [list $name $master [format %.3f $x] [format %.3f $y] $gate [format %.2f $distance]] "\t"]
}
close $file

# Held cells and nets, which the final views read back from the DEF take
# again
set file [open $::env(HELD) w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $file "cell [$inst getName]"
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $file "net [$net getName]"
  }
}
close $file

write_def $::env(OUT).def
