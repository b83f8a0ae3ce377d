# ============================================================================
# eco_fix.tcl : last timing misses of a functional ECO on routed wires
# ============================================================================

source flow/common/kit.tcl
source flow/top/settings.tcl
source flow/top/scenes.tcl
if {[info exists ::env(ECO_SETTINGS)]} {
  source $::env(ECO_SETTINGS)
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
set eco_prefix $::env(PREFIX)

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

# The views were written before this extraction, which drops the router's
# patches from the database, so nothing is written unless repair follows and
# the router runs again.
set_extraction_rules_file $kit_platform/rcx_patterns.rules
extract_parasitics -for_timing
report_scenes routed

set setup 1e9
set hold  1e9
foreach name $timing_scenes {
  set scene [sta::find_scene $name]
  set setup [expr {min($setup, [sta::worst_slack_scene $scene max] * 1e12)}]
  set hold  [expr {min($hold, [sta::worst_slack_scene $scene min] * 1e12)}]
}
# ----------------------------------------------------------------------------
# Scan enable of the new flops
# ----------------------------------------------------------------------------

# The ECO's new flops joined the scan enable branch of their module's flops,
# which the base had buffered for its own loads. Both modes hold scan_en by
# case analysis, so the flow's timer reads no slew on that tree and repair
# leaves it alone (run C6: 36 loads on one BUFx2 branch, 0.342 ns at SS).
# Each base branch that new flops joined therefore gets a buffer of its
# driver's master, beside the driver and in its group, fed from the
# driver's input net, which takes the new flops' SE pins, so that no base
# branch carries more loads than it did in the base. Branches that the
# ECO's own buffers drive were sized by its repair for the new flops.
set added_registers {}
if {[info exists ::env(PLAN)]} {
  source $::env(PLAN)
  foreach entry $eco_added_registers {
    lappend added_registers [lindex $entry 0]
  }
}
set enable_groups [dict create]
foreach name $added_registers {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_fix: new register $name is not in the layout"
  }
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL"} {
    error "eco_fix: new register $name has no scan enable"
  }
  dict lappend enable_groups [$net getName] $inst
}
set enable_branches {}
dict for {name flops} $enable_groups {
  set net    [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "eco_fix: scan enable net $name of new flops has no cell driver"
  }
  set driver_inst [$driver getInst]
  if {[string match ${eco_prefix}* [$driver_inst getName]]} {
    # The ECO's own buffer, which its repair sized for these loads
    continue
  }
  set driver_input {}
  foreach iterm [$driver_inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend driver_input $iterm
    }
  }
  if {[llength $driver_input] != 1} {
    error "eco_fix: driver [$driver_inst getName] of scan enable net $name is not a buffer"
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  lappend enable_branches [list $name [$driver_inst getName] [[$driver_inst getMaster] getName] \
    [[[lindex $driver_input 0] getNet] getName] $flops $loads]
  puts "eco_fix: scan enable branch $name, driven by [$driver_inst getName], has $loads loads, [llength $flops] of them new flops"
}

set report [open $::env(REPORT) a]
if {$setup >= 0 && $hold >= 0 && [llength $enable_branches] == 0} {
  puts $report [format "eco_fix: routed setup WNS %.1f ps, hold WNS %.1f ps, no repair" $setup $hold]
  close $report
  puts "eco_fix: no setup or hold miss on routed wires, so the layout stays as it is"
  exit
}
report_checks -path_delay max -scenes slow -group_path_count 10 -format end -digits 1
report_checks -path_delay min -scenes fast -group_path_count 10 -format end -digits 1

# ----------------------------------------------------------------------------
# Repair of the ECO's cells
# ----------------------------------------------------------------------------

# Only the ECO's own cells, named by its prefix, and their nets may change.
# Every other cell and net is held, and every other cell keeps its place.
set own [dict create]
foreach inst [$block getInsts] {
  if {[string match ${eco_prefix}* [$inst getName]]} {
    dict set own [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}
set free_nets [dict create]
foreach name [dict keys $own] {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set free_nets [[$iterm getNet] getName] 1
    }
  }
}
# They are released by name, since repair may remove a net when it removes
# a buffer.
set held_cells {}
set held_nets  {}
foreach inst [$block getInsts] {
  if {![dict exists $own [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells [$inst getName]
  }
}
foreach net [$block getNets] {
  if {![dict exists $free_nets [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend held_nets [$net getName]
  }
}

set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] 1
}

# Fill goes first, since a locked filler stays, and leaves the legalizer no
# free site. Every other cell is locked through the repair as well, which
# otherwise shifts neighbours to make room for larger cells.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $own [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}

global_route -start_incremental

# The new flops' SE pins move to a buffer of their own, placed at the
# branch's driver and legalized beside it; the branch that they leave is
# routed again.
# The held cells and nets are let go for the edit and held again after it.
set branch_index   0
set enable_buffers [dict create]
foreach branch $enable_branches {
  lassign $branch name driver master feed flops loads
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${eco_prefix}scan_enable_$branch_index]
  set output [odb::dbNet_create $block ${eco_prefix}scan_enable_net_$branch_index]
  set old_net  [$block findNet $name]
  set feed_net [$block findNet $feed]
  set old_hold  [$old_net isDoNotTouch]
  set feed_hold [$feed_net isDoNotTouch]
  $old_net setDoNotTouch 0
  $feed_net setDoNotTouch 0
  foreach flop $flops {
    set flop_hold [$flop isDoNotTouch]
    $flop setDoNotTouch 0
    set pin [$flop findITerm SE]
    $pin disconnect
    $pin connect $output
    $flop setDoNotTouch $flop_hold
  }
  set driver_inst [$block findInst $driver]
  $buffer setLocation {*}[$driver_inst getLocation]
  $buffer setPlacementStatus PLACED
  if {[$driver_inst getGroup] ne "NULL"} {
    [$driver_inst getGroup] addInst $buffer
  }
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $feed_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  if {[$old_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$old_net getWire]
  }
  $old_net setDoNotTouch $old_hold
  $feed_net setDoNotTouch $feed_hold
  $buffer setDoNotTouch 1
  dict set enable_buffers [$buffer getName] 1
  puts "eco_fix: new flops of $name ([llength $flops] of $loads loads) moved to ${eco_prefix}scan_enable_$branch_index ($master), fed by $feed"
  incr branch_index
}
global_connect

if {$setup < 0} {
  repair_timing -setup -setup_margin 0
}
if {$hold < 0} {
  repair_timing -hold -hold_margin 0
}
foreach name $held_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 0
  }
}
foreach name $held_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
  }
}

detailed_placement
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}

# Cells that repair added take the ECO's prefix, and every net of a cell that
# was added, resized or moved is routed again.
set added   0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $enable_buffers $name]} {
    $inst setDoNotTouch 0
    incr added
  } elseif {![dict exists $base_cells $name]} {
    $inst rename ${eco_prefix}fix_$added
    incr added
  } elseif {![dict exists $own $name] ||
            [dict get $own $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  } else {
    incr changed
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "eco_fix: $added cells added and $changed of the ECO's cells resized or moved"
if {$added == 0 && $changed == 0} {
  puts $report [format "eco_fix: routed setup WNS %.1f ps, hold WNS %.1f ps; repair changed nothing" $setup $hold]
  close $report
  puts "eco_fix: repair changed nothing, so the layout stays as it is"
  exit
}

global_route -end_incremental

detailed_route -output_drc $::env(OUT).drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

set drc [open $::env(OUT).drc.rpt]
set violations [regexp -all -line {^violation type:} [read $drc]]
close $drc
puts "eco_fix: $violations routing violations left"

set antenna_violations [check_antennas]
puts "eco_fix: $antenna_violations antenna violations"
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
write_db      $final.odb
write_def     $final.def
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $final.v

extract_parasitics -for_timing
report_scenes fixed
set setup_after 1e9
set hold_after  1e9
foreach name $timing_scenes {
  set scene [sta::find_scene $name]
  set setup_after [expr {min($setup_after, [sta::worst_slack_scene $scene max] * 1e12)}]
  set hold_after  [expr {min($hold_after, [sta::worst_slack_scene $scene min] * 1e12)}]
}
puts $report [format "eco_fix: routed setup WNS %.1f ps, hold WNS %.1f ps; after %d cells added and %d resized or\
  moved, setup WNS %.1f ps, hold WNS %.1f ps; %d routing violations" $setup $hold $added $changed $setup_after \
  $hold_after $violations]
foreach branch $enable_branches {
  lassign $branch name driver master feed flops loads
  puts $report [format "eco_fix: scan enable branch %s (%d loads, driven by %s) gave its new flops (%d) to a %s of their own" \
    $name $loads $driver [llength $flops] $master]
}
close $report
report_checks -path_delay max -scenes slow -group_path_count 10 -format end -digits 1
report_checks -path_delay min -scenes fast -group_path_count 10 -format end -digits 1
