# ============================================================================
# spares_e.tcl : bank E's spare cluster on the built tree
# ============================================================================

source flow/common/kit.tcl
source flow/bank/settings_e.tcl
source flow/bank/timing.tcl

set_thread_count $::env(THREADS)
read_corners
read_db $::env(IN).odb
set ::clock_tree_built 1
read_modes
set_kit_rc
set_wire_rc -clock -layer $clock_wire_layer

set_dont_use $repair_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set db    [ord::get_db]

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  return $master
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_scan_flop {inst} {
  return [expr {![[$inst getMaster] isBlock] && [[$inst getMaster] findMTerm SI] ne "NULL"}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Cluster centre
# ----------------------------------------------------------------------------

set x 0.0
set y 0.0
set count 0
foreach inst [$block getInsts] {
  foreach pattern $spare_place {
    if {[string match $pattern [$inst getName]]} {
      lassign [centre $inst] cell_x cell_y
      set x [expr {$x + $cell_x}]
      set y [expr {$y + $cell_y}]
      incr count
      break
    }
  }
}
if {$count == 0} {
  error "spares: no cell matches $spare_place"
}
set x [expr {round($x / $count)}]
set y [expr {round($y / $count)}]
puts [format "spares: centre %.2f %.2f um, on %d cells of the store's control" \
  [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $count]

# ----------------------------------------------------------------------------
# Spares and ties, legalized into free sites
# ----------------------------------------------------------------------------

set start_cells [llength [$block getInsts]]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

proc place_at {inst x y} {
  $inst setOrient R0
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Flops take only D from a tie. Their clock, enable and scan pins join the
# tree and a chain.
proc tied_pins {master} {
  if {[$master findMTerm SI] ne "NULL"} {
    return {D}
  }
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

set spares {}
set pins   0
set index  0
foreach {type count} $spare_mix {
  set master [find_master [dict get $spare_masters $type]]
  for {set copy 0} {$copy < $count} {incr copy} {
    set inst [odb::dbInst_create $block $master spare_$index]
    place_at $inst $x $y
    lappend spares [list $type $inst]
    incr pins [llength [tied_pins $master]]
    incr index
  }
}

set ties {}
set tie_master [find_master $spare_tie]
for {set index 0} {$index < ($pins + $spare_tie_fanout - 1) / $spare_tie_fanout} {incr index} {
  set inst [odb::dbInst_create $block $tie_master spare_tie_$index]
  place_at $inst $x $y
  lappend ties $inst
}

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set farthest 0
foreach inst [concat [lmap entry $spares {lindex $entry 1}] $ties] {
  lassign [centre $inst] cell_x cell_y
  set farthest [expr {max($farthest, abs($cell_x - $x) + abs($cell_y - $y))}]
}
puts [format "spares: %d spares and %d ties within %.2f um of the centre" \
  [llength $spares] [llength $ties] [expr {$farthest / double($dbu)}]]

# ----------------------------------------------------------------------------
# Ties
# ----------------------------------------------------------------------------

set tie_nets {}
foreach tie $ties {
  set net [odb::dbNet_create $block "[$tie getName]_net"]
  [$tie findITerm L] connect $net
  lappend tie_nets $net
}
set tied 0
foreach entry $spares {
  set inst [lindex $entry 1]
  foreach pin [tied_pins [$inst getMaster]] {
    [$inst findITerm $pin] connect [lindex $tie_nets [expr {$tied / $spare_tie_fanout}]]
    incr tied
  }
}

# ----------------------------------------------------------------------------
# Spare flops on clock leaves and scan chains
# ----------------------------------------------------------------------------

# A leaf is a tree buffer's net that clocks scan flops and lies above no
# clock gate, so a spare flop is clocked with the ungated registers.
set clock_port_net [[$block findBTerm core_clk] getNet]
proc ungated {net port_net} {
  while {$net ne $port_net} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

# A link is a flop whose QN net feeds the next SI of its chain, or the chain's
# scan_out gate, directly.
proc chain_load {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI" && [is_scan_flop $inst]} {
      return $iterm
    }
    if {[string match scan_out_gate_* [$inst getName]] && [[$iterm getMTerm] getName] eq "A"} {
      return $iterm
    }
  }
  return ""
}

set spare_names [lmap entry $spares {[lindex $entry 1] getName}]
set links  {}
set leaves {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst] || [$inst getName] in $spare_names} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock ne "NULL" && $clock ne $clock_port_net && $clock ni $leaves && [ungated $clock $clock_port_net]} {
    lappend leaves $clock
  }
  set output [[$inst findITerm QN] getNet]
  if {$output ne "NULL" && [chain_load $output] ne ""} {
    lappend links $inst
  }
}
if {[llength $leaves] == 0 || [llength $links] == 0} {
  error "spares: [llength $leaves] ungated clock leaves and [llength $links] chain links found"
}

set stitched {}
foreach entry $spares {
  lassign $entry type inst
  if {![is_scan_flop $inst]} {
    continue
  }
  lassign [centre $inst] spare_x spare_y

  # Nearest link, then the spare between that flop and its successor
  set best ""
  set best_distance -1
  foreach flop $links {
    lassign [centre $flop] flop_x flop_y
    set distance [expr {abs($flop_x - $spare_x) + abs($flop_y - $spare_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  set links [lsearch -all -inline -not -exact $links $best]
  set link_net  [[$best findITerm QN] getNet]
  set successor [chain_load $link_net]
  set spare_net [odb::dbNet_create $block "[$inst getName]_scan_link"]
  $successor disconnect
  $successor connect $spare_net
  [$inst findITerm QN] connect $spare_net
  [$inst findITerm SI] connect $link_net
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]

  set leaf ""
  set leaf_distance -1
  foreach net $leaves {
    lassign [centre [net_driver $net]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $spare_x) + abs($leaf_y - $spare_y)}]
    if {$leaf_distance < 0 || $distance < $leaf_distance} {
      set leaf $net
      set leaf_distance $distance
    }
  }
  [$inst findITerm CLK] connect $leaf

  set line [format "%s after %s (%.2f um), clock %s" [$inst getName] [$best getName] \
    [expr {$best_distance / double($dbu)}] [$leaf getName]]
  lappend stitched $line
  puts "spares: flop $line"
}

# Spare gates and ties are kept from later repairs. Spare flops stay free,
# since their chain links are repaired for hold like any other.
foreach entry $spares {
  set inst [lindex $entry 1]
  $inst setDoNotTouch [expr {![is_scan_flop $inst]}]
}
foreach tie $ties {
  $tie setDoNotTouch 1
}
global_connect

# ----------------------------------------------------------------------------
# Repair of the new links
# ----------------------------------------------------------------------------

read_modes
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports and inventory
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_scenes spares
foreach entry $spares {
  set inst [lindex $entry 1]
  if {[is_scan_flop $inst]} {
    report_checks -path_delay min -scenes shift_fast -through [$inst findITerm QN] -format end -digits 1
    report_checks -path_delay min -scenes shift_fast -to [$inst findITerm SI] -format end -digits 1
  }
}

lassign [count_cells] cells slvt
set logic_cells [expr {$cells - [llength $spares] - [llength $ties]}]
puts [format "spares: %d spares and %d ties against %d other cells (%.2f%%)" [llength $spares] [llength $ties] \
  $logic_cells [expr {100.0 * [llength $spares] / $logic_cells}]]

set inventory [open $::env(INVENTORY) w]
puts $inventory "# Spare cells and ties of [file tail $::env(OUT)].odb, written by flow/bank/spares_e.tcl."
puts $inventory "# Place is the centre of the cell in um."
puts $inventory [join {type master instance x_um y_um} "\t"]
foreach entry [concat $spares [lmap tie $ties {list tie $tie}]] {
  lassign $entry type inst
  lassign [centre $inst] cell_x cell_y
  puts $inventory [join [list $type [[$inst getMaster] getName] [$inst getName] \
    [format %.3f [expr {$cell_x / double($dbu)}]] [format %.3f [expr {$cell_y / double($dbu)}]]] "\t"]
}
foreach line $stitched {
  puts $inventory "# flop $line"
}
close $inventory

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

write_db  $::env(OUT).odb
write_def $::env(OUT).def
