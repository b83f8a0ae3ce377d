# ============================================================================
# eco.tcl : hold mending on the routed bank
# ============================================================================

source flow/common/kit.tcl
source flow/bank/settings.tcl
source flow/bank/timing.tcl

set_thread_count $::env(THREADS)
read_corners
read_db $::env(IN).odb
set ::clock_tree_built 1
read_modes
set_kit_rc

# The port budgets are read again once the wires are annotated.
read_spef $::env(IN).spef
read_modes
report_scenes eco_start

set_dont_use $repair_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

set block [ord::get_db_block]

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Slack measures
# ----------------------------------------------------------------------------

# Worst hold path of one end over every mode and corner
proc hold_path {pin} {
  global timing_scenes
  set worst ""
  foreach path [find_timing_paths -path_delay min -scenes $timing_scenes -to $pin] {
    if {$worst eq "" || [$path slack] < [$worst slack]} {
      set worst $path
    }
  }
  return $worst
}

# Its slack in ps
proc hold_slack {pin} {
  return [expr {[[hold_path $pin] slack] * 1e12}]
}

# Worst setup slack of the design over every mode and corner, in ps
proc setup_slack {} {
  global timing_scenes
  set worst {}
  foreach name $timing_scenes {
    lappend worst [expr {[sta::worst_slack_scene [sta::find_scene $name] max] * 1e12}]
  }
  return [tcl::mathfunc::min {*}$worst]
}

# Worst setup path of one end over every mode and corner
proc setup_path {pin} {
  global timing_scenes
  set worst ""
  foreach path [find_timing_paths -path_delay max -scenes $timing_scenes -to $pin] {
    if {$worst eq "" || [$path slack] < [$worst slack]} {
      set worst $path
    }
  }
  return $worst
}

# The cells of a path that may change threshold, registers left out
proc path_cells {path} {
  set cells {}
  foreach pin [[$path path] pins] {
    set inst [$pin instance]
    if {$inst eq "NULL" || $inst in $cells} {
      continue
    }
    set master [get_property $inst ref_name]
    if {![string match {SDFH*} $master] && ![string match {ICG*} $master]} {
      lappend cells $inst
    }
  }
  return $cells
}

# The same cell one threshold step slower or faster, or "" at the end
proc threshold_step {master direction} {
  set steps {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_R}
  foreach suffix $steps {
    if {[string match *$suffix $master]} {
      set index [expr {[lsearch $steps $suffix] + ($direction eq "slower" ? 1 : -1)}]
      if {$index < 0 || $index >= [llength $steps]} {
        return ""
      }
      return [string range $master 0 end-[string length $suffix]][lindex $steps $index]
    }
  }
  return ""
}

# Slower cells on the early path until the end meets the hold target. A step
# that breaks setup is taken back, and the next cell is tried.
proc slow_down {pin} {
  global eco_hold_target setup_floor
  set steps 0
  foreach inst [path_cells [hold_path $pin]] {
    set master [get_property $inst ref_name]
    while {[hold_slack $pin] < $eco_hold_target} {
      set slower [threshold_step $master slower]
      if {$slower eq ""} {
        break
      }
      replace_cell $inst $slower
      if {[setup_slack] < $setup_floor} {
        replace_cell $inst $master
        break
      }
      set master $slower
      incr steps
    }
  }
  return $steps
}

# Faster cells on the late path of one end until its own setup slack reaches
# the goal, as long as the end keeps its hold target. Returns the steps, so
# that they can be taken back.
proc speed_up {pin goal} {
  global eco_hold_target
  set steps {}
  foreach inst [path_cells [setup_path $pin]] {
    set master [get_property $inst ref_name]
    while {[[setup_path $pin] slack] * 1e12 < $goal} {
      set faster [threshold_step $master faster]
      if {$faster eq ""} {
        break
      }
      replace_cell $inst $faster
      if {[hold_slack $pin] < $eco_hold_target} {
        replace_cell $inst $master
        break
      }
      lappend steps [list $inst $master]
      set master $faster
    }
  }
  return $steps
}

# ----------------------------------------------------------------------------
# Ends that miss the hold target
# ----------------------------------------------------------------------------

set ends {}
foreach path [find_timing_paths -path_delay min -scenes $timing_scenes -group_path_count 1000 \
                -endpoint_path_count 1 -slack_max $eco_hold_target] {
  lappend ends [get_full_name [$path pin]]
}

# No edit may take setup below the floor, or below the worst setup slack
# that the routed bank already has. Hold gained beyond the target is traded
# back for setup up to that worst slack.
set setup_start [setup_slack]
set setup_floor [expr {min($eco_setup_floor, $setup_start)}]
puts [format "eco: %d ends under %.1f ps of hold, setup kept at %.1f ps or more" \
  [llength $ends] $eco_hold_target $setup_floor]

# ----------------------------------------------------------------------------
# Edits, worst end first
# ----------------------------------------------------------------------------

# Each end first gets a buffer before its register, and faster cells on its
# late path buy setup back out of the hold gained. Where setup still breaks,
# all of it is taken back. An end still short of the target then gets a
# slower buffer, or slower cells on its early path.
set buffers {}
set touched_nets {}
set slowed 0
set quickened 0
foreach pin $ends {
  set before [hold_slack $pin]

  set buffer [insert_buffer -buffer_cell [lindex $eco_buffers 0] -load_pins [get_pins $pin] \
                -buffer_name eco_hold -net_name eco_hold]
  set steps [speed_up $pin $setup_start]
  if {[setup_slack] < $setup_floor} {
    foreach step [lreverse $steps] {
      replace_cell {*}$step
    }
    # Given no instance, remove_buffers strips every buffer of the design,
    # the clock tree's too, so the new buffer is checked first.
    if {$buffer eq "" || $buffer eq "NULL"} {
      error "eco: no buffer to take back at $pin"
    }
    remove_buffers [list $buffer]
  } else {
    incr quickened [llength $steps]
    lappend buffers [get_full_name $buffer]
    set master [lindex $eco_buffers 0]
    foreach slower [lrange $eco_buffers 1 end] {
      if {[hold_slack $pin] >= $eco_hold_target} {
        break
      }
      replace_cell $buffer $slower
      if {[setup_slack] < $setup_floor} {
        replace_cell $buffer $master
        break
      }
      set master $slower
    }
  }
  lappend touched_nets [get_full_name [get_nets -of_objects [get_pins $pin]]]

  if {[hold_slack $pin] < $eco_hold_target} {
    incr slowed [slow_down $pin]
  }

  puts [format "eco: %-45s hold %6.1f -> %6.1f ps, setup %6.1f ps" $pin $before [hold_slack $pin] [setup_slack]]
}
puts [format "eco: %d buffers, %d cells made slower, %d faster" [llength $buffers] $slowed $quickened]
report_scenes eco_edits

# ----------------------------------------------------------------------------
# Placement of the new buffers
# ----------------------------------------------------------------------------

# Every other cell is locked, so only the new buffers move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $buffers} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Incremental routing
# ----------------------------------------------------------------------------

foreach name $buffers {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched_nets [$net getName]
    }
  }
}
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

detailed_route -output_drc $::env(OUT).drc.rpt -top_routing_layer $max_routing_layer

set antenna_violations [check_antennas -report_file $::env(OUT).antenna.rpt]
if {$antenna_violations > 0} {
  error "$antenna_violations antenna violations, see $::env(OUT).antenna.rpt"
}

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

filler_placement $fill_masters
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

write_db      $::env(OUT).odb
write_def     $::env(OUT).def
write_verilog -remove_cells [concat [list $tap_master] $fill_masters] $::env(OUT).v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

report_extracted eco
