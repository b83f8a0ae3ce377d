# ============================================================================
# eco_function.tcl : functional ECO on a routed top
# ============================================================================

source flow/common/kit.tcl
source flow/top/settings.tcl
source flow/top/scenes.tcl

# A revision's own settings follow the top's. Without them the stage lays
# the credit return ECO (revision B) as it was first built.
set eco_flop_home         group
set eco_replace           0
set eco_replace_module    ""
set eco_relax_rounds      0
set eco_replace_density   0
set eco_repair_slvt       0
set eco_route_setup_limit ""
set eco_route_hold_limit  ""
if {[info exists ::env(ECO_SETTINGS)]} {
  source $::env(ECO_SETTINGS)
}
if {[info exists ::env(REPLACE)]} {
  set eco_replace $::env(REPLACE)
}
if {[info exists ::env(ROUTE_SETUP_LIMIT)] && $::env(ROUTE_SETUP_LIMIT) ne ""} {
  set eco_route_setup_limit $::env(ROUTE_SETUP_LIMIT)
}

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

# With PLAN_REPORT set the stage is a trial for the plan. It records the
# slack at every changed end now, lays the cones as the stage does, records
# the slack again on placement estimates before repair, and at global route
# after repair, and stops there.
set trial [info exists ::env(PLAN_REPORT)]

# Setup slack at the slow corner and hold slack at the fast one, of each
# end that exists, in ps
proc end_slacks {ends} {
  set slacks [dict create]
  foreach entry $ends {
    lassign $entry name pin
    set sta_pin [get_pins -quiet "[string map {\\ {}} $name]/$pin"]
    if {$sta_pin eq ""} {
      continue
    }
    set values {}
    foreach {scene delay} {slow max fast min} {
      set paths [find_timing_paths -to $sta_pin -path_delay $delay -scenes $scene]
      lappend values [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : ""}]
    }
    dict set slacks "[string map {\\ {}} $name]/$pin" $values
  }
  return $slacks
}
if {$trial} {
  source $::env(PLAN)
  set changed_ends [expr {[info exists eco_changed_ends] ? $eco_changed_ends : $eco_ends}]
  set base_slacks [end_slacks $changed_ends]
}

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

# Scan twins as the base swapped them. A new flop's home is the fenced
# group, or with eco_flop_home set to module, the flops of its own module:
# the group where those are the group's, else a place among them. It joins
# the clock leaves, the scan_en net and the scan run of its home.
set removed_registers [dict create]
foreach name $eco_removed_registers {
  dict set removed_registers $name 1
}
set group_flops {}
foreach inst [$group getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL" && ![dict exists $removed_registers [$inst getName]]} {
    lappend group_flops $inst
  }
}
set scan_enable [[[lindex $group_flops 0] findITerm SE] getNet]

proc module_of {name} {
  regsub {\$.*$} [string map {\\ {}} $name] {} base
  if {[regexp {^(.*)\.[^.]*$} $base -> module]} {
    return $module
  }
  return ""
}

proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

set base_flops [dict create]
if {$eco_flop_home eq "module"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL" && ![dict exists $removed_registers [$inst getName]]} {
      dict lappend base_flops [module_of [$inst getName]] $inst
    }
  }
}
set home_of    [dict create]
set home_flops [dict create group $group_flops]
foreach entry $eco_added_registers {
  set name [lindex $entry 0]
  set home group
  if {$eco_flop_home eq "module"} {
    set module [module_of $name]
    if {![dict exists $base_flops $module]} {
      error "register $name has no flop of its module $module to join"
    }
    foreach inst [dict get $base_flops $module] {
      if {[$inst getGroup] eq "NULL" || [[$inst getGroup] getName] ne $eco_group} {
        set home $module
        dict set home_flops $module [dict get $base_flops $module]
        break
      }
    }
  }
  dict set home_of $name $home
}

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
  set home [dict get $home_of $name]
  if {$home eq "group"} {
    $inst setLocation $fence_x $fence_y
    $group addInst $inst
    set enable $scan_enable
  } else {
    set peers [dict get $home_flops $home]
    $inst setLocation {*}[centre $peers]
    set enable [[[lindex $peers 0] findITerm SE] getNet]
  }
  $inst setPlacementStatus PLACED
  [$inst findITerm SE] connect $enable
  touch $enable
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

  # Its clock leaf is opened for the removal alone.
  set kept {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend kept $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $kept {
    $net setDoNotTouch 1
  }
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

# With eco_relax_rounds set, the new cells are placed again in rounds, each
# at the mean place of the pins that it meets, while every other cell stays.
# A net of more than eco_relax_fanout pins pulls nothing, since its pins are
# spread wide. With eco_replace set as well, cells of the replaced module
# move with them. The module's repair buffers took it past the 2% that may
# move, so only its eco_replace_limit cells nearest the new ones by
# connection are taken, in rings of the cells that share a net.
set replaced [dict create]
if {$eco_replace} {
  set members [dict create]
  foreach name $eco_replace_cells {
    if {[$block findInst $name] ne "NULL"} {
      dict set members $name 1
    }
  }
  set ring [concat $new_cells $new_flops]
  while {[llength $ring] > 0 && [dict size $replaced] < $eco_replace_limit} {
    set next {}
    foreach inst $ring {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $eco_relax_fanout} {
          continue
        }
        foreach other [$net getITerms] {
          set name [[$other getInst] getName]
          if {[dict exists $members $name] && ![dict exists $replaced $name]} {
            lappend next [$other getInst]
            dict set replaced $name 1
          }
        }
      }
    }
    set ring [lsort -unique $next]
  }
  if {[dict size $replaced] > $eco_replace_limit} {
    set replaced [lrange $replaced 0 [expr {2 * $eco_replace_limit - 1}]]
  }
}
if {$eco_relax_rounds > 0} {
  set movable {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $replaced $name] || ![dict exists $base_places $name]} {
      lappend movable $inst
    }
  }
  proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  for {set round 0} {$round < $eco_relax_rounds} {incr round} {
    set places {}
    foreach inst $movable {
      set x 0.0
      set y 0.0
      set weight 0.0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
          continue
        }
        set others [$net getITerms]
        if {[llength $others] > $eco_relax_fanout || [[$iterm getMTerm] getName] in {CLK SE SI}} {
          continue
        }
        set share [expr {1.0 / max(1, [llength $others] + [llength [$net getBTerms]] - 1)}]
        foreach other $others {
          if {[$other getInst] ne $inst && [[$other getMTerm] getName] ni {SI}} {
            lassign [pin_centre $other] other_x other_y
            set x [expr {$x + $share * $other_x}]
            set y [expr {$y + $share * $other_y}]
            set weight [expr {$weight + $share}]
          }
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          set x [expr {$x + $share * ([$box xMin] + [$box xMax]) / 2.0}]
          set y [expr {$y + $share * ([$box yMin] + [$box yMax]) / 2.0}]
          set weight [expr {$weight + $share}]
        }
      }
      if {$weight > 0} {
        lappend places $inst [expr {round($x / $weight)}] [expr {round($y / $weight)}]
      }
    }
    foreach {inst x y} $places {
      set box [$inst getBBox]
      $inst setLocation [expr {$x - [$box dx] / 2}] [expr {$y - [$box dy] / 2}]
    }
  }
  puts "eco_function: [expr {[llength $movable] - [dict size $replaced]}] new cells and [dict size $replaced] cells of\
    the base placed again in $eco_relax_rounds rounds"
}

# The base's cells are locked while the new ones are legalized, so that only
# these move, and the replaced cells where eco_replace is set.
proc lock_base {} {
  global base_places replaced
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $base_places $name] && ![dict exists $replaced $name] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}
proc unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
# With eco_replace_density set, the global placer spreads the moving cells
# to that density before they are legalized.
set locked [lock_base]
if {$eco_replace && $eco_replace_density > 0} {
  global_placement -incremental -density $eco_replace_density
}
detailed_placement
unlock $locked

# ----------------------------------------------------------------------------
# Clock leaves and scan chain
# ----------------------------------------------------------------------------

# The group's new flops join its leaves from west to east, so that the
# leaves end with the same number of sinks, or one apart. Any other new flop
# joins the leaf of the nearest flop of its home that has room.
proc centre_x {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set by_x [lsort -command {apply {{a b} {expr {[centre_x $a] - [centre_x $b]}}}} $new_flops]
set group_new {}
foreach inst $by_x {
  if {[dict get $home_of [$inst getName]] eq "group"} {
    lappend group_new $inst
  }
}
if {[llength $group_new] > 0} {
  set total [llength $group_new]
  foreach net $leaf_nets {
    incr total [sinks $net]
  }
  set target [expr {($total + [llength $leaf_nets] - 1) / [llength $leaf_nets]}]
  set leaf 0
  foreach inst $group_new {
    while {[sinks [lindex $leaf_nets $leaf]] >= $target} {
      incr leaf
    }
    connect_kept [$inst findITerm CLK] [lindex $leaf_nets $leaf]
  }
  foreach net $leaf_nets {
    puts "eco_function: clock leaf [$net getName] drives [sinks $net] sinks"
  }
}

proc distance {a b} {
  lassign [$a getLocation] a_x a_y
  lassign [$b getLocation] b_x b_y
  return [expr {abs($a_x - $b_x) + abs($a_y - $b_y)}]
}
foreach inst $by_x {
  set home [dict get $home_of [$inst getName]]
  if {$home eq "group"} {
    continue
  }
  set peers [lsort -command [list apply {{flop a b} {expr {[distance $flop $a] - [distance $flop $b]}}} $inst] \
    [dict get $home_flops $home]]
  set leaf ""
  foreach peer $peers {
    set net [[$peer findITerm CLK] getNet]
    if {[sinks $net] < $clock_leaf_fanout} {
      set leaf $net
      break
    }
  }
  if {$leaf eq ""} {
    error "no clock leaf of $home has room for [$inst getName]"
  }
  connect_kept [$inst findITerm CLK] $leaf
  puts "eco_function: [$inst getName] joins clock leaf [$leaf getName], now [sinks $leaf] sinks"
}

# The new flops go into their home's longest run of its chain behind its
# last flop, in order from west to east. The last flop's link to the next
# one stays, hold buffers included, and now ends at the first new flop.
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

# Last flop of the longest run of the given flops, the link after it, and
# the number of runs
proc run_tail {flops} {
  set members [dict create]
  foreach inst $flops {
    dict set members [$inst getName] 1
  }
  set before [dict create]
  set tails {}
  foreach inst $flops {
    set next [scan_next $inst]
    set next_name [[$next getInst] getName]
    if {[dict exists $members $next_name]} {
      dict set before $next_name $inst
    } else {
      lappend tails [list $inst $next]
    }
  }
  set best ""
  set best_length 0
  foreach entry $tails {
    set length 1
    set inst [lindex $entry 0]
    while {[dict exists $before [$inst getName]]} {
      set inst [dict get $before [$inst getName]]
      incr length
    }
    if {$length > $best_length} {
      set best $entry
      set best_length $length
    }
  }
  return [concat $best [llength $tails] $best_length]
}

foreach home [dict keys $home_flops] {
  set flops {}
  foreach inst $by_x {
    if {[dict get $home_of [$inst getName]] eq $home} {
      lappend flops $inst
    }
  }
  if {[llength $flops] == 0} {
    continue
  }
  lassign [run_tail [dict get $home_flops $home]] tail tail_next runs length
  set link [$tail_next getNet]
  foreach inst $flops {
    reconnect [$inst findITerm SI] $link
    set link [[$inst findITerm QN] getNet]
  }
  reconnect $tail_next $link
  puts "eco_function: [llength $flops] flops stitched after [$tail getName], before [[$tail_next getInst] getName],\
    at the end of a run of $length of $runs runs of $home"
}

# ----------------------------------------------------------------------------
# Repair of the ECO's nets
# ----------------------------------------------------------------------------

# Every other cell and net is kept from repair, so that it resizes and
# buffers only the new cells, the replaced ones and the nets that the ECO
# touched.
set new_names [dict create]
foreach inst [concat $new_cells $new_flops] {
  dict set new_names [$inst getName] 1
}
foreach name [dict keys $replaced] {
  foreach iterm [[$block findInst $name] getITerms] {
    touch [$iterm getNet]
  }
}
# Held cells and nets are released by name, since repair may remove a net
# when it removes a buffer.
proc hold_others {} {
  global new_names replaced touched
  set cells {}
  set nets  {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $new_names $name] && ![dict exists $replaced $name] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend cells $name
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {![dict exists $touched [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]} {
      $net setDoNotTouch 1
      lappend nets [$net getName]
    }
  }
  return [list $cells $nets]
}
proc release {held} {
  set block [ord::get_db_block]
  lassign $held cells nets
  foreach name $cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setDoNotTouch 0
    }
  }
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
    }
  }
}
set held [hold_others]

global_route -end_incremental
estimate_parasitics -global_routing
report_scenes eco_placed
write_db $::env(OUT)_placed.odb

if {$trial} {
  set placed_slacks [end_slacks $changed_ends]
}

# With eco_repair_slvt set, setup repair may take SLVT cells, as the base's
# last repair on routed wires does. The base's cells are locked through the
# repair as well, which otherwise shifts neighbours by a site or two to make
# room for larger cells.
global_route -start_incremental
set locked [lock_base]
repair_design
if {$eco_repair_slvt} {
  unset_dont_use $repair_dont_use
  set_dont_use $eco_setup_dont_use
}
repair_timing -setup -setup_margin $eco_setup_margin
if {$eco_repair_slvt} {
  unset_dont_use $eco_setup_dont_use
  set_dont_use $repair_dont_use
}
repair_timing -hold -hold_margin $eco_hold_margin

release $held

detailed_placement
unlock $locked

# Cells that repair added take the ECO's prefix. Repair may also have
# removed some of the new cells.
set repair_cells 0
proc name_repair_cells {} {
  global base_places new_names repair_cells eco_prefix
  foreach name [dict keys $new_names] {
    if {[[ord::get_db_block] findInst $name] eq "NULL"} {
      dict unset new_names $name
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $base_places $name] && ![dict exists $new_names $name]} {
      $inst rename ${eco_prefix}buffer_$repair_cells
      dict set new_names [$inst getName] 1
      incr repair_cells
    }
  }
}
name_repair_cells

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

# Worst setup and hold slack over every scene, in ps
proc worst_slacks {} {
  global timing_scenes
  set setup 1e9
  set hold  1e9
  foreach name $timing_scenes {
    set scene [sta::find_scene $name]
    set setup [expr {min($setup, [sta::worst_slack_scene $scene max] * 1e12)}]
    set hold  [expr {min($hold, [sta::worst_slack_scene $scene min] * 1e12)}]
  }
  return [list $setup $hold]
}

# Detailed routing starts only when timing at global route is within the
# revision's limits. Otherwise the stage stops here with its database, and
# the fallback is to place the replaced module again.
estimate_parasitics -global_routing
report_scenes eco_global_route
write_db $::env(OUT)_global_route.odb
lassign [worst_slacks] global_setup global_hold
if {$trial} {
  set routed_slacks [end_slacks $changed_ends]

  # Room among the replaced module's registers, fill counted as free,
  # against the area of the new cells. Its buffers to the banks spread over
  # the spine and are left out of the window.
  set box_x1 1e12
  set box_y1 1e12
  set box_x2 -1e12
  set box_y2 -1e12
  set module_flops 0
  foreach name $eco_replace_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [dict exists $base_places $name] && [[$inst getMaster] findMTerm SI] ne "NULL"} {
      incr module_flops
      set box [$inst getBBox]
      set box_x1 [expr {min($box_x1, [$box xMin])}]
      set box_y1 [expr {min($box_y1, [$box yMin])}]
      set box_x2 [expr {max($box_x2, [$box xMax])}]
      set box_y2 [expr {max($box_y2, [$box yMax])}]
    }
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set row_area [expr {$row_area + [overlap [$row getBBox] $box_x1 $box_y1 $box_x2 $box_y2]}]
  }
  set used_area 0.0
  set new_area  0.0
  set new_inside 0
  set new_inside_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILLER* [$master getName]]} {
      continue
    }
    set inside [overlap [$inst getBBox] $box_x1 $box_y1 $box_x2 $box_y2]
    set used_area [expr {$used_area + $inside}]
    if {![dict exists $base_places [$inst getName]]} {
      set new_area [expr {$new_area + [$master getWidth] * double([$master getHeight])}]
      if {$inside > 0} {
        incr new_inside
        set new_inside_area [expr {$new_inside_area + $inside}]
      }
    }
  }
  set dbu2 [expr {double($dbu) * $dbu}]

  set report [open $::env(PLAN_REPORT) w]
  puts $report "# Trial of [file tail $::env(PLAN)] on [file tail $::env(IN)].odb, written by flow/top/eco_function.tcl"
  puts $report [format "plan: %d changed ends, %d registers and %d gates added, %d cells removed, %d repair buffers" \
    [llength $changed_ends] [llength $new_flops] [llength $new_cells] [llength $removed] $repair_cells]
  puts $report [format "room: %.2f to %.2f um by %.2f to %.2f um around the %d registers of %s, rows %.1f um2,\
    cells %.1f um2 before the ECO (%.1f%%), %.1f um2 free; the new cells take %.1f um2, %d of them inside" \
    [microns $box_x1] [microns $box_x2] [microns $box_y1] [microns $box_y2] $module_flops \
    $eco_replace_module [expr {$row_area / $dbu2}] [expr {($used_area - $new_inside_area) / $dbu2}] \
    [expr {100.0 * ($used_area - $new_inside_area) / $row_area}] [expr {($row_area - $used_area + $new_inside_area) / $dbu2}] \
    [expr {$new_area / $dbu2}] $new_inside]
  foreach scene $timing_scenes {
    set handle [sta::find_scene $scene]
    puts $report [format "timing %-10s setup WNS %8.1f ps, hold WNS %7.1f ps, at global route after repair" $scene \
      [expr {[sta::worst_slack_scene $handle max] * 1e12}] [expr {[sta::worst_slack_scene $handle min] * 1e12}]]
  }
  puts $report "# end; setup slack at SS now, placed before repair, at global route after repair; hold slack at FF the same, in ps"
  proc slack_text {slacks pin index} {
    if {![dict exists $slacks $pin]} {
      return new
    }
    set value [lindex [dict get $slacks $pin] $index]
    return [expr {$value eq "" ? "-" : [format %.1f $value]}]
  }
  set rows {}
  dict for {pin values} $routed_slacks {
    set setup [lindex $values 0]
    lappend rows [list $pin [expr {$setup eq "" ? 1e9 : $setup}]]
  }
  foreach row [lsort -real -index 1 $rows] {
    set pin [lindex $row 0]
    puts $report [format "end %-64s %8s %8s %8s %8s %8s %8s" $pin \
      [slack_text $base_slacks $pin 0] [slack_text $placed_slacks $pin 0] [slack_text $routed_slacks $pin 0] \
      [slack_text $base_slacks $pin 1] [slack_text $placed_slacks $pin 1] [slack_text $routed_slacks $pin 1]]
  }
  close $report
  puts "eco_function: trial figures in [file tail $::env(PLAN_REPORT)]"
  report_checks -path_delay max -scenes slow -group_path_count 10 -format end -digits 1
  if {[llength $new_cells] > 0} {
    report_checks -path_delay max -scenes slow -through [get_pins -of_objects [get_cells ${eco_prefix}*]] \
      -group_path_count 5 -digits 1
  }
  exit
}
set judgement [format "eco_function: at global route setup WNS %.1f ps, hold WNS %.1f ps, %s" \
  $global_setup $global_hold [expr {$eco_replace ? "with $eco_replace_module placed again" : "with the base locked"}]]
puts $judgement
if {$eco_route_setup_limit ne "" && ($global_setup < $eco_route_setup_limit || $global_hold < $eco_route_hold_limit)} {
  error "timing at global route is short of $eco_route_setup_limit ps setup and $eco_route_hold_limit ps hold:\
    detailed routing is not started"
}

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
puts $report $judgement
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
if {[llength $new_cells] > 0} {
  set eco_pins [get_pins -of_objects [get_cells ${eco_prefix}*]]
  report_checks -path_delay max -scenes slow -through $eco_pins -group_path_count 5 -digits 1
  report_checks -path_delay min -scenes fast -through $eco_pins -group_path_count 5 -digits 1
}
if {[llength $new_flops] > 0} {
  set new_ends {}
  foreach inst $new_flops {
    lappend new_ends [get_pins [string map {\\ {}} [$inst getName]]/D]
  }
  report_checks -path_delay max -scenes slow -to $new_ends -group_path_count 5 -format end -digits 1
}
