# ============================================================================
# eco_function.tcl : credit return ECO on the routed top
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

set_dont_use $repair_dont_use
source $::env(LAYOUT_HOOK)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

set block      [ord::get_db_block]
set dbu        [$block getDefUnits]
set eco_prefix $::env(PREFIX)

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

# ----------------------------------------------------------------------------
# Base figures
# ----------------------------------------------------------------------------

set_extraction_rules_file $kit_platform/rcx_patterns.rules
extract_parasitics -for_timing
report_scenes base
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 1

# Places, wires and names of the base, to count what the ECO changes
set base_places [dict create]
set base_cells  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set base_places [$inst getName] [$inst getLocation]
  if {[$master getType] eq "CORE" && ![string match FILLER* [$master getName]]} {
    incr base_cells
  }
}
set base_nets [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  dict set base_nets [$net getName] [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
}

# ----------------------------------------------------------------------------
# Room
# ----------------------------------------------------------------------------

# Fill goes, and so does the clear ring around the fence, which was kept
# for the ECO's own buffers.
remove_fillers
set region [$block findRegion $eco_group]
set group  [$block findGroup $eco_group]
set fence  [lindex [$region getBoundaries] 0]
set fence_x [expr {([$fence xMin] + [$fence xMax]) / 2}]
set fence_y [expr {([$fence yMin] + [$fence yMax]) / 2}]
set halo [expr {round($eco_halo * $dbu)}]
set rings 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] >= [$fence xMin] - $halo && [$box xMin] <= [$fence xMax] + $halo &&
      [$box yMax] >= [$fence yMin] - $halo && [$box yMin] <= [$fence yMax] + $halo} {
    odb::dbBlockage_destroy $blockage
    incr rings
  }
}
puts "eco_function: $rings ring blockages removed"

global_route -start_incremental

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

source $::env(PLAN)

set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
  }
}

proc reconnect {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# A dont_touch net, such as a clock leaf, is opened for the edit alone.
proc connect_kept {iterm net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  reconnect $iterm $net
  $net setDoNotTouch $kept
}

# Source of a plan entry: a new net, a net of the base, an input port
# through its buffer, or the output of a register or block pin
proc source_net {token} {
  set block [ord::get_db_block]
  lassign $token kind name pin
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
    }
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "net $name of the plan is not in the layout"
      }
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "port $name of the plan is not in the layout"
      }
      set net [$bterm getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [regexp {^BUF} [[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
    }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "register $name of the plan is not in the layout"
      }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "$::eco_prefix[string map {\\ {} [ _ ] _ $ _ . _} $name]_$pin"]
        $iterm connect $net
      }
    }
    default {
      error "plan source $token not understood"
    }
  }
  return $net
}

# ----------------------------------------------------------------------------
# New registers
# ----------------------------------------------------------------------------

# Scan twins as the base swapped them, at the fence's centre in the group.
# Each joins the clock leaf that has fewer sinks, and scan_en as the group's
# flops do.
set group_flops {}
foreach inst [$group getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    lappend group_flops $inst
  }
}
set scan_enable [[[lindex $group_flops 0] findITerm SE] getNet]
set leaf_nets {}
for {set index 0} {$index < $eco_clock_leaves} {incr index} {
  lappend leaf_nets [$block findNet ${eco_clock_leaf}_$index]
}

proc sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set new_flops {}
foreach entry $eco_added_registers {
  lassign $entry name master
  if {![dict exists $scan_swap $master]} {
    error "register $name is a $master, which has no scan twin"
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_swap $master]] $name]
  $inst setLocation $fence_x $fence_y
  $inst setPlacementStatus PLACED
  $group addInst $inst
  [$inst findITerm SE] connect $scan_enable
  touch $scan_enable
  [$inst findITerm QN] connect [odb::dbNet_create $block ${eco_prefix}net_q_[llength $new_flops]]
  lappend new_flops $inst
}

# ----------------------------------------------------------------------------
# New gates and the changed ends
# ----------------------------------------------------------------------------

set new_cells {}
set outside_cells {}
foreach entry $eco_cells {
  lassign $entry name master in_group pins original
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  foreach {pin token} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$master has no pin $pin"
    }
    set net [source_net $token]
    $iterm connect $net
    touch $net
  }
  if {$in_group} {
    $group addInst $inst
    $inst setLocation $fence_x $fence_y
  } else {
    lappend outside_cells $inst
  }
  $inst setPlacementStatus PLACED
  lappend new_cells $inst
}

set old_nets {}
foreach entry $eco_ends {
  lassign $entry name pin token
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "end $name of the plan is not in the layout"
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend old_nets [[$iterm getNet] getName]
  }
  reconnect $iterm [source_net $token]
}

# A gate outside the group goes to the mean place of the cells of the base
# that it meets, or of the new gates that it meets, in as many rounds as the
# gates are deep.
proc neighbours_centre {inst placed} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || ![dict exists $placed [$cell getName]]} {
        continue
      }
      lassign [$cell getLocation] cell_x cell_y
      incr x $cell_x
      incr y $cell_y
      incr count
    }
  }
  return [expr {$count == 0 ? "" : [list [expr {$x / $count}] [expr {$y / $count}]]}]
}

set placed $base_places
set waiting $outside_cells
while {[llength $waiting] > 0} {
  set left {}
  foreach inst $waiting {
    set centre [neighbours_centre $inst $placed]
    if {$centre eq ""} {
      lappend left $inst
      continue
    }
    $inst setLocation {*}$centre
    dict set placed [$inst getName] 1
  }
  if {[llength $left] == [llength $waiting]} {
    error "[llength $left] gates outside the group meet nothing placed"
  }
  set waiting $left
}

# ----------------------------------------------------------------------------
# Removed registers and dead gates
# ----------------------------------------------------------------------------

# A removed register's scan link is closed over it first.
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend loads $iterm
    }
  }
  return $loads
}

set removed {}
foreach name $eco_removed_registers {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "removed register $name is not in the layout"
  }
  set scan_input [[$inst findITerm SI] getNet]
  foreach iterm [scan_loads [[$inst findITerm QN] getNet]] {
    reconnect $iterm $scan_input
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend old_nets [[$iterm getNet] getName]
      touch [$iterm getNet]
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
}

# Gates of the base whose outputs no longer reach anything go, back from
# the old ends through whatever fed only them.
proc dead {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      return 0
    }
  }
  return 1
}

set queue $old_nets
while {[llength $queue] > 0} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    continue
  }
  if {$driver eq "" || [$driver isDoNotTouch] || [[$driver getMaster] findMTerm SI] ne "NULL" ||
      [[$driver getMaster] isBlock] || ![dead $driver]} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && ![$input isSpecial]} {
      lappend inputs [$input getName]
      touch $input
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  set queue [concat $queue $inputs]
}
puts "eco_function: [llength $new_flops] registers and [llength $new_cells] gates added, [llength $removed] cells removed"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The base's cells are locked while the new ones are legalized, so that only
# these move.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $base_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Clock leaves and scan chain
# ----------------------------------------------------------------------------

# The new flops join the leaves from west to east, so that the leaves end
# with the same number of sinks, or one apart.
proc centre_x {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set by_x [lsort -command {apply {{a b} {expr {[centre_x $a] - [centre_x $b]}}}} $new_flops]
set total [expr {[llength $by_x]}]
foreach net $leaf_nets {
  incr total [sinks $net]
}
set target [expr {($total + [llength $leaf_nets] - 1) / [llength $leaf_nets]}]
set leaf 0
foreach inst $by_x {
  while {[sinks [lindex $leaf_nets $leaf]] >= $target} {
    incr leaf
  }
  connect_kept [$inst findITerm CLK] [lindex $leaf_nets $leaf]
}
foreach net $leaf_nets {
  puts "eco_function: clock leaf [$net getName] drives [sinks $net] sinks"
}

# The new flops go into the group's run of its chain behind its last flop,
# in order from west to east. The last flop's link to the next one stays,
# hold buffers included, and now ends at the first new flop.
proc scan_next {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set cell [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      if {$pin eq "SI" || [string match scan_out_gate_* [$cell getName]]} {
        return $iterm
      }
      if {[regexp {^(BUF|HB|INV)} [[$cell getMaster] getName]]} {
        lappend nets [[$cell findITerm Y] getNet]
      }
    }
  }
  error "no scan link after [$inst getName]"
}

set in_group [dict create]
foreach inst $group_flops {
  dict set in_group [$inst getName] 1
}
set tail ""
foreach inst $group_flops {
  set next [scan_next $inst]
  if {![dict exists $in_group [[$next getInst] getName]]} {
    if {$tail ne ""} {
      error "the group's flops lie in more than one run"
    }
    set tail $inst
    set tail_next $next
  }
}
set link [$tail_next getNet]
foreach inst $by_x {
  reconnect [$inst findITerm SI] $link
  set link [[$inst findITerm QN] getNet]
}
reconnect $tail_next $link
puts "eco_function: [llength $by_x] flops stitched after [$tail getName], before [[$tail_next getInst] getName]"

# ----------------------------------------------------------------------------
# Repair of the ECO's nets
# ----------------------------------------------------------------------------

# Every other cell and net is kept from repair, so that it resizes and
# buffers only the new cells and the nets that the ECO touched.
set new_names [dict create]
foreach inst [concat $new_cells $new_flops] {
  dict set new_names [$inst getName] 1
}
set held_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}

global_route -end_incremental
estimate_parasitics -global_routing
report_scenes eco_placed

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $base_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Cells that repair added take the ECO's prefix.
set repair_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_places $name] && ![dict exists $new_names $name]} {
    $inst rename ${eco_prefix}buffer_$repair_cells
    dict set new_names [$inst getName] 1
    incr repair_cells
  }
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Wires of every net that gained or lost a pin, or whose cells moved, go
# before the router's own pass.
set moved 0
set longest 0
dict for {name place} $base_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  lassign $place x y
  lassign [$inst getLocation] new_x new_y
  set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
  if {$distance > 0} {
    incr moved
    set longest [expr {max($longest, $distance)}]
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
foreach name [dict keys $new_names] {
  foreach iterm [[$block findInst $name] getITerms] {
    touch [$iterm getNet]
  }
}
set unrouted 0
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "eco_function: wires of $unrouted nets removed"

global_route -end_incremental

detailed_route -output_drc $::env(OUT).drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

set report [open $::env(OUT).drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "eco_function: $violations routing violations left"

set antenna_violations [check_antennas]
puts "eco_function: $antenna_violations antenna violations"
if {$antenna_violations > 0} {
  error "antenna violations left after the reroute"
}

filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Checkpoint and final views
# ----------------------------------------------------------------------------

write_db $::env(OUT).odb

set final $::env(FINAL)
file mkdir [file dirname $final]
write_db      $final.odb
write_def     $final.def
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $final.v

# ----------------------------------------------------------------------------
# Figures of the ECO
# ----------------------------------------------------------------------------

# Nets whose wires differ from the base's, by length, including those that
# the router moved on its own
set rerouted 0
foreach net [$block getNets] {
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
  if {![dict exists $base_nets [$net getName]] || [dict get $base_nets [$net getName]] != $length} {
    incr rerouted
  }
}

set added_flops 0
set added_gates 0
set outside 0
foreach name [dict keys $new_names] {
  set inst [$block findInst $name]
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    incr added_flops
  } else {
    incr added_gates
  }
  set box [$inst getBBox]
  if {[$inst getGroup] ne "NULL" && ([$box xMin] < [$fence xMin] || [$box xMax] > [$fence xMax] ||
                                     [$box yMin] < [$fence yMin] || [$box yMax] > [$fence yMax])} {
    incr outside
  }
}

extract_parasitics -for_timing
report_scenes eco
report_spine eco
report_eco_room eco
report_checks -path_delay max -scenes slow -group_path_count 10 -format end -digits 1
report_checks -path_delay min -scenes fast -group_path_count 10 -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

set report [open $::env(REPORT) w]
puts $report "# ECO of [file tail $::env(PLAN)] on [file tail $::env(IN)].odb, written by flow/top/eco_function.tcl"
puts $report [format "eco_function: %d cells added (%d gates, of them %d repair buffers, and %d flops), %d removed;\
  %d of %d cells moved (%.2f%%, at most %.3f um); %d nets rerouted; %d group cells outside the fence" \
  [expr {$added_gates + $added_flops}] $added_gates $repair_cells $added_flops [llength $removed] \
  $moved $base_cells [expr {100.0 * $moved / $base_cells}] [microns $longest] $rerouted $outside]
foreach name [lsort [dict keys $new_names]] {
  puts $report "added [string map {\\ {}} $name] [[[$block findInst $name] getMaster] getName]"
}
foreach name [lsort $removed] {
  puts $report "removed [string map {\\ {}} $name]"
}
foreach scene $timing_scenes {
  set handle [sta::find_scene $scene]
  puts $report [format "timing %-10s setup WNS %8.1f ps, hold WNS %7.1f ps" $scene \
    [expr {[sta::worst_slack_scene $handle max] * 1e12}] [expr {[sta::worst_slack_scene $handle min] * 1e12}]]
}
close $report
puts "eco_function: figures in [file tail $::env(REPORT)]"

# Worst paths through the ECO's cells
set eco_pins [get_pins -of_objects [get_cells ${eco_prefix}*]]
report_checks -path_delay max -scenes slow -through $eco_pins -group_path_count 5 -digits 1
report_checks -path_delay min -scenes fast -through $eco_pins -group_path_count 5 -digits 1
set new_ends {}
foreach inst $new_flops {
  lappend new_ends [get_pins [string map {\\ {}} [$inst getName]]/D]
}
report_checks -path_delay max -scenes slow -to $new_ends -group_path_count 5 -format end -digits 1
