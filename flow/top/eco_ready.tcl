# ============================================================================
# eco_ready.tcl : room for the credit return ECO on the routed top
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

set block    [ord::get_db_block]
set failures {}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

# ----------------------------------------------------------------------------
# Group and fence
# ----------------------------------------------------------------------------

set group [$block findGroup $eco_group]
if {$group eq "NULL"} {
  error "no group $eco_group in [file tail $::env(IN)].odb"
}
# The database keeps the netlist's escapes in its names, the timer does not.
set members [dict create]
foreach inst [$group getInsts] {
  dict set members [string map {\\ {}} [$inst getName]] 1
}

# Repair named its tie cells after the flops they feed, so only registers count.
set credit_flops {}
foreach cell [get_cells $eco_credit_cells] {
  if {[get_property [lindex [get_lib_cells -of_objects $cell] 0] is_sequential]} {
    lappend credit_flops $cell
  }
}
set missing 0
foreach cell $credit_flops {
  if {![dict exists $members [get_full_name $cell]]} {
    incr missing
  }
}

# Group gates that the hold register reads, through the compare
set compare 0
foreach cell [get_fanin -to [get_pins $eco_hold_register/D] -flat -only_cells] {
  if {[dict exists $members [get_full_name $cell]]} {
    incr compare
  }
}
puts [format "eco group: %d cells, %d of %d credit flops, %d cells in the fan-in of the hold register" \
  [dict size $members] [expr {[llength $credit_flops] - $missing}] [llength $credit_flops] $compare]
if {[llength $credit_flops] == 0 || $missing > 0} {
  lappend failures "credit flops outside the group"
}
if {$compare == 0} {
  lappend failures "no compare gate in the group"
}

# ----------------------------------------------------------------------------
# Room in the fence
# ----------------------------------------------------------------------------

lassign [report_eco_room routed] free need gate_size
if {$free < $need} {
  lappend failures "fence room"
}
set region [$block findRegion $eco_group]
foreach inst [$group getInsts] {
  set box [$inst getBBox]
  set fence [lindex [$region getBoundaries] 0]
  if {[$box xMin] < [$fence xMin] || [$box xMax] > [$fence xMax] || [$box yMin] < [$fence yMin] || [$box yMax] > [$fence yMax]} {
    lappend failures "[$inst getName] outside the fence"
  }
}

# ----------------------------------------------------------------------------
# Clock leaf
# ----------------------------------------------------------------------------

# The leaf's present slew is read on extracted wires, and its slew with the
# ECO's flops on placement estimates, with and without them.
set_extraction_rules_file $kit_platform/rcx_patterns.rules
extract_parasitics -for_timing
lassign [report_eco_leaf routed] sinks slew
if {$sinks > $clock_leaf_fanout || $slew > $clock_leaf_slew} {
  lappend failures "clock leaf"
}

# ----------------------------------------------------------------------------
# Scan chain
# ----------------------------------------------------------------------------

# Each flop's scan input is traced back through buffers and inverters to the
# flop or the port before it.
proc scan_source {inst} {
  set net [[$inst findITerm SI] getNet]
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "scan input of [$inst getName] has no driver"
    }
    if {[[$driver getMaster] findMTerm SI] ne "NULL"} {
      return $driver
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        set input [$iterm getNet]
      }
    }
    set net $input
  }
}

set group_flops {}
foreach inst [$group getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    lappend group_flops $inst
  }
}
set heads {}
foreach inst $group_flops {
  set source [scan_source $inst]
  if {[string match scan_in* $source] || [$source getGroup] ne $group} {
    lappend heads $inst
  }
}
if {[llength $heads] != 1} {
  lappend failures "group flops in [llength $heads] runs"
}

# Position and chain of the run's first flop
set position 0
set source [scan_source [lindex $heads 0]]
while {![string match scan_in* $source]} {
  incr position
  set source [scan_source $source]
}
puts [format "eco routed: %d group flops in %d run, on %s from position %d to %d" [llength $group_flops] \
  [llength $heads] $source $position [expr {$position + [llength $group_flops] - 1}]]

# ----------------------------------------------------------------------------
# Trial placement of the ECO
# ----------------------------------------------------------------------------

# The ECO's gates, of the group's gate nearest the top's mean size, and its
# flops join the group at the fence's centre. With the fill taken out, as the
# ECO will do, they are legalized, and the layout's cells that move are
# counted against 2% of the top's cells. Nothing is written back.
remove_fillers
set places [dict create]
set cells  0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    dict set places [$inst getName] [$inst getLocation]
    incr cells
  }
}

set trial_gate ""
set trial_flop ""
foreach inst [$group getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set cell   [lindex [get_lib_cells [$master getName]] 0]
  if {[get_property $cell is_sequential]} {
    set trial_flop $master
    continue
  }
  set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[string match {*x[1-9]_*} [$master getName]] && ![string match TIE* [$master getName]] &&
      ($trial_gate eq "" || abs($size - $gate_size) < abs($trial_size - $gate_size))} {
    set trial_gate $master
    set trial_size $size
  }
}

set fence [lindex [$region getBoundaries] 0]
set centre_x [expr {([$fence xMin] + [$fence xMax]) / 2}]
set centre_y [expr {([$fence yMin] + [$fence yMax]) / 2}]
set trial {}
for {set index 0} {$index < $eco_gates + $eco_flops} {incr index} {
  set master [expr {$index < $eco_gates ? $trial_gate : $trial_flop}]
  set inst [odb::dbInst_create $block $master eco_trial_$index]
  $inst setLocation $centre_x $centre_y
  $inst setPlacementStatus PLACED
  $group addInst $inst
  lappend trial $inst
}
detailed_placement

set moved   0
set longest 0
dict for {name place} $places {
  set inst [$block findInst $name]
  lassign $place x y
  lassign [$inst getLocation] new_x new_y
  set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
  if {$distance > 0} {
    incr moved
    set longest [expr {max($longest, $distance)}]
  }
}
set trial_outside 0
foreach inst $trial {
  set box [$inst getBBox]
  if {[$box xMin] < [$fence xMin] || [$box xMax] > [$fence xMax] || [$box yMin] < [$fence yMin] || [$box yMax] > [$fence yMax]} {
    incr trial_outside
  }
}
puts [format "eco routed: trial of %d %s and %d %s, %d outside the fence; %d of %d cells moved (%.2f%%), at most %.3f um" \
  $eco_gates [$trial_gate getName] $eco_flops [$trial_flop getName] $trial_outside $moved $cells \
  [expr {100.0 * $moved / $cells}] [microns $longest]]
if {$trial_outside > 0 || $moved > 0.02 * $cells} {
  lappend failures "trial placement"
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

if {[llength $failures] > 0} {
  puts "eco_ready: FAIL ([join $failures {, }])"
  error "ECO room incomplete"
}
puts "eco_ready: PASS"
