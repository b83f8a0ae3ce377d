# ============================================================================
# cts.tcl : spine clock trunk, register trees and repair
# ============================================================================

source flow/common/kit.tcl
source flow/top/settings.tcl
source flow/top/scenes.tcl

set_thread_count $::env(THREADS)
read_corners
read_db $::env(IN).odb
read_modes
set_kit_rc
set_wire_rc -clock -layer $clock_wire_layer

set_dont_use $repair_dont_use
source $::env(LAYOUT_HOOK)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

# ----------------------------------------------------------------------------
# Bank insertion delay
# ----------------------------------------------------------------------------

# The bank's view gives its clock insertion as max_clock_tree_path on the
# clock pin, a table over the input slew (ps) or a single value. The rising
# edge's value is interpolated at the slew that the tap gives.
proc view_insertion {file slew} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\s*\(([^)]*)\)\s*\{([^\}]*)\}} \
      $text -> template table]} {
    error "$file gives no max_clock_tree_path"
  }
  regexp {values\s*\(([^)]*)\)} $table -> numbers
  set values [regexp -all -inline {[-+0-9.eE]+} $numbers]
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  if {![regexp {index_1\s*\(([^)]*)\)} $table -> numbers] &&
      ![regexp "lu_table_template\\s*\\(\\s*$template\\s*\\)\\s*\\{\[^\\}\]*index_1\\s*\\((\[^)\]*)\\)" $text -> numbers]} {
    error "$file: no slew index for template $template"
  }
  set slews [regexp -all -inline {[-+0-9.eE]+} $numbers]
  set last [expr {[llength $slews] - 1}]
  for {set index 0} {$index < $last - 1 && $slew > [lindex $slews [expr {$index + 1}]]} {incr index} {}
  set low  [lindex $slews $index]
  set high [lindex $slews [expr {$index + 1}]]
  set share [expr {($slew - $low) / ($high - $low)}]
  return [expr {[lindex $values $index] + $share * ([lindex $values [expr {$index + 1}]] - [lindex $values $index])}]
}

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------

# The bank pins leave the clock net while the tree builder runs, so that the
# top's registers and clock gates get one balanced tree. The trunk to the
# banks is added after it. With a list of nets instead, each gated branch
# was built apart and its registers came 200 ps after the others.
set clock_port_net [[$block findBTerm core_clk] getNet]
set bank_pins {}
foreach iterm [$clock_port_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend bank_pins $iterm
    $iterm disconnect
  }
}
if {[llength $bank_pins] != 8} {
  error "core_clk reaches [llength $bank_pins] bank clock pins, not 8"
}

clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_tree_buffers -max_skew $clock_max_skew

# The root that the tree builder put on the port net
set register_root [[lindex [$clock_port_net getITerms] 0] getInst]
if {[llength [$clock_port_net getITerms]] != 1} {
  error "core_clk drives [llength [$clock_port_net getITerms]] cells after the tree, not its root alone"
}
puts "clock: register tree root [$register_root getName]"

# ----------------------------------------------------------------------------
# Clock leaf of the ECO group
# ----------------------------------------------------------------------------

# The group's flops move to leaf buffers of their own, of the tree's
# largest buffer, on the input net of the leaf that drove most of them. A
# copy of that leaf was a BUFx8 in one run. One leaf for all 40
# flops reached the tree's slew target with no room to spare, so the flops
# are split by x over eco_clock_leaves leaves, and the ECO's flops join the
# nearest. The buffers join the group, so they stay inside the fence.
set group [$block findGroup $eco_group]
set group_flops {}
set leaves [dict create]
foreach inst [$group getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
    continue
  }
  lappend group_flops $inst
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      dict lappend leaves [[$iterm getInst] getName] $inst
    }
  }
}
set old_leaf ""
dict for {name flops} $leaves {
  if {$old_leaf eq "" || [llength $flops] > [llength [dict get $leaves $old_leaf]]} {
    set old_leaf $name
  }
}
set old_leaf [$block findInst $old_leaf]

proc centre_x {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set by_x [lsort -command {apply {{a b} {expr {[centre_x $a] - [centre_x $b]}}}} $group_flops]
set share [expr {([llength $by_x] + $eco_clock_leaves - 1) / $eco_clock_leaves}]
set eco_leaf_buffers {}
for {set index 0} {$index < $eco_clock_leaves} {incr index} {
  set flops [lrange $by_x [expr {$index * $share}] [expr {($index + 1) * $share - 1}]]
  set x 0
  set y 0
  foreach inst $flops {
    set box [$inst getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2 / [llength $flops]}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2 / [llength $flops]}]
  }
  set leaf_net [odb::dbNet_create $block ${eco_clock_leaf}_$index]
  $leaf_net setSigType CLOCK
  set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] ${eco_clock_leaf}_${index}_buffer]
  [$leaf findITerm A] connect [[$old_leaf findITerm A] getNet]
  [$leaf findITerm Y] connect $leaf_net
  $leaf setLocation $x $y
  $leaf setPlacementStatus PLACED
  $group addInst $leaf
  lappend eco_leaf_buffers $leaf
  foreach inst $flops {
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $leaf_net
  }
  puts "clock: [llength $flops] group flops on [$leaf getName]"
}

# A leaf left without sinks goes.
dict for {name flops} $leaves {
  set inst [$block findInst $name]
  set net  [[$inst findITerm Y] getNet]
  if {[llength [$net getITerms]] == 1} {
    puts "clock: leaf $name left without sinks, removed"
    [$inst findITerm A] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
puts "clock: [llength $group_flops] group flops moved from [dict size $leaves] leaves to $eco_clock_leaves"

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_buffer {name x y input output} {
  global clock_trunk_buffer
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $clock_trunk_buffer] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# The trunk runs along the middle of the spine's rows, from a root above the
# clock pin. Each column of two banks, one south and one north, has one tap
# between their clock pins. Two half-trunk buffers feed the west and east taps.
set rows_low  {}
set rows_high {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows_low  [$box yMin]
  lappend rows_high [$box yMax]
}
set spine_y  [expr {([tcl::mathfunc::min {*}$rows_low] + [tcl::mathfunc::max {*}$rows_high]) / 2}]
set centre_x [lindex [pin_centre [lindex [[$block findBTerm core_clk] getBPins] 0]] 0]

set columns {}
foreach iterm $bank_pins {
  regexp {([0-9]+)$} [[$iterm getInst] getName] -> index
  dict lappend columns [expr {$index % 4}] $iterm
}
set tap_x {}
foreach column {0 1 2 3} {
  set x 0.0
  foreach iterm [dict get $columns $column] {
    set x [expr {$x + [lindex [pin_centre $iterm] 0] / 2.0}]
  }
  dict set tap_x $column $x
}

set trunk_net [odb::dbNet_create $block clock_trunk]
set trunk_cells [list [clock_buffer clock_trunk_buffer $centre_x $spine_y $clock_port_net $trunk_net]]
foreach {side first second} {west 0 1 east 2 3} {
  set half_x   [expr {([dict get $tap_x $first] + [dict get $tap_x $second]) / 2}]
  set half_net [odb::dbNet_create $block clock_$side]
  lappend trunk_cells [clock_buffer clock_${side}_buffer $half_x $spine_y $trunk_net $half_net]
  foreach column [list $first $second] {
    set tap_net [odb::dbNet_create $block clock_tap_$column]
    lappend trunk_cells [clock_buffer clock_tap_${column}_buffer [dict get $tap_x $column] $spine_y $half_net $tap_net]
    foreach iterm [dict get $columns $column] {
      $iterm connect $tap_net
    }
  }
}

detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "clock: %s at %.3f %.3f" [$inst getName] [microns [$box xMin]] [microns [$box yMin]]]
}

# ----------------------------------------------------------------------------
# Balance against the banks
# ----------------------------------------------------------------------------

# The top's registers are brought to the banks' own register arrival: the
# tap's arrival at the bank pin plus the insertion that the bank's view
# gives. Delay buffers go ahead of the register tree's root or of the trunk,
# whichever is early.
proc mean_property {pins property} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin $property]}]
  }
  return [expr {$total / [llength $pins]}]
}

set bank_clock_pins [get_pins -of_objects [get_cells u_bank*] -filter "name == core_clk"]
set register_clock_pins {}
foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
  set cell [get_property $pin instance]
  if {![get_property $cell is_macro] && ![string match ICG* [get_property $cell ref_name]]} {
    lappend register_clock_pins $pin
  }
}
puts "clock: [llength $register_clock_pins] top registers on core_clk"

proc bank_arrival {} {
  global bank_clock_pins
  set slew [mean_property $bank_clock_pins slew_max_rise]
  set insertion [view_insertion $::env(BANK_LIB) $slew]
  return [list [expr {[mean_property $bank_clock_pins arrival_max_rise] + $insertion}] $insertion $slew]
}

# A buffer takes 35 to 55 ps, so the balance stops where the early side
# turns late, and the last buffer is taken out again if it made the gap wider.
proc remove_clock_buffer {load} {
  set inst ""
  foreach iterm [[$load getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
    }
  }
  puts "clock: [$inst getName] taken out again"
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  foreach iterm [$output getITerms] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}

set delay_count 0
set side  0
set gap   0.0
for {set round 0} {$round < $clock_balance_rounds} {incr round} {
  estimate_parasitics -placement
  lassign [bank_arrival] bank_time insertion slew
  set register_time [mean_property $register_clock_pins arrival_max_rise]
  set early [expr {$bank_time - $register_time}]
  puts [format "clock: round %d, bank registers %.1f ps (insertion %.1f ps at %.1f ps slew), top registers %.1f ps" \
    $round $bank_time $insertion $slew $register_time]
  if {abs($early) <= $clock_balance_tolerance} {
    break
  }
  if {$side != 0 && $side * $early < 0} {
    if {abs($early) > abs($gap)} {
      if {$side > 0} {
        remove_clock_buffer [$register_root findITerm A]
      } else {
        remove_clock_buffer [[$block findInst clock_trunk_buffer] findITerm A]
      }
    }
    break
  }
  set side [expr {$early > 0 ? 1 : -1}]
  set gap  $early
  incr delay_count
  set name clock_balance_$delay_count
  if {$early > 0} {
    set loads [get_pins [$register_root getName]/A]
  } else {
    set loads [get_pins clock_trunk_buffer/A]
  }
  set location [list [expr {$centre_x / double($dbu)}] [expr {$spine_y / double($dbu)}]]
  insert_buffer -buffer_cell $clock_delay_buffer -load_pins $loads -buffer_name $name -net_name ${name}_net \
    -location $location
  detailed_placement
}

# Repair would buffer the trunk's long nets, one half apart from the other.
foreach inst $trunk_cells {
  set_dont_touch [get_cells [$inst getName]]
}
foreach name {clock_trunk clock_west clock_east clock_tap_0 clock_tap_1 clock_tap_2 clock_tap_3} {
  set_dont_touch [get_nets $name]
}
set_dont_touch [get_nets -of_objects [get_pins clock_trunk_buffer/A]]
foreach leaf $eco_leaf_buffers {
  set_dont_touch [get_cells [$leaf getName]]
  set_dont_touch [get_nets [[[$leaf findITerm Y] getNet] getName]]
}

# Clock path to a bank pin
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -to [get_pins u_bank0/core_clk] -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1

# ----------------------------------------------------------------------------
# Port budgets against the built tree
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
report_scenes tree

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_scenes cts
report_spine cts
report_port_registers cts
puts [format "clock: bank registers %.1f ps, top registers %.1f ps at the slow corner" \
  [lindex [bank_arrival] 0] [mean_property $register_clock_pins arrival_max_rise]]
report_clock_skew -setup
report_clock_skew -hold
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -group_path_count 10 -format end -digits 1
report_checks -path_delay min -scenes fast -group_path_count 10 -format end -digits 1
report_checks -path_delay min -scenes shift_fast -group_path_count 10 -format end -digits 1
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
report_eco_room cts
report_eco_leaf cts

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

write_db      $::env(OUT).odb
write_def     $::env(OUT).def
write_verilog -remove_cells [list $tap_master] $::env(OUT).v
