# ============================================================================
# place.tcl : timing-driven placement of the spine around the banks
# ============================================================================

source flow/common/kit.tcl
source flow/top/settings.tcl
source flow/top/scenes.tcl

set_thread_count $::env(THREADS)
read_kit_liberty slow
read_liberty $::env(BANK_LIB)
read_db $::env(IN).odb
read_sdc $::env(SDC)
set_kit_rc

set_dont_use $repair_dont_use
source $::env(LAYOUT_HOOK)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

# A library cell that holds no state
proc gate {cell} {
  set lib_cell [lindex [get_lib_cells -quiet -of_objects $cell] 0]
  return [expr {$lib_cell ne "" && ![get_property $lib_cell is_sequential]}]
}

proc cell_names {cells} {
  set names {}
  foreach cell $cells {
    lappend names [get_full_name $cell]
  }
  return $names
}

# Instance of each pin, or "" for a port
proc owner_names {pins} {
  set names {}
  foreach pin $pins {
    set cell [get_property $pin instance]
    lappend names [expr {$cell eq "" ? "" : [get_full_name $cell]}]
  }
  return $names
}

proc all_in {names table} {
  foreach name $names {
    if {![dict exists $table $name]} {
      return 0
    }
  }
  return 1
}

proc output_pins {cell} {
  return [get_pins -of_objects $cell -filter "direction == output"]
}

proc input_pins {cell} {
  return [get_pins -of_objects $cell -filter "direction == input"]
}

# ----------------------------------------------------------------------------
# ECO group
# ----------------------------------------------------------------------------

# The netlist names only the flops after their module, so the gates of the
# credit logic and of the compare are found from them through the timing
# graph, before the port buffers go in.
set credit_flops [dict create]
foreach name [cell_names [get_cells $eco_credit_cells]] {
  dict set credit_flops $name 1
}
set group_cells $credit_flops

# Credit gates: every end is a credit flop, or every start is one
foreach cell [get_fanin -to [get_pins $eco_credit_cells/D] -flat -only_cells] {
  if {[gate $cell] && [all_in [owner_names [get_fanout -from [output_pins $cell] -flat -endpoints_only]] $credit_flops]} {
    dict set group_cells [get_full_name $cell] 1
  }
}
foreach cell [get_fanout -from [get_pins $eco_credit_cells/QN] -flat -only_cells] {
  if {[gate $cell] && [all_in [owner_names [get_fanin -to [input_pins $cell] -flat -startpoints_only]] $credit_flops]} {
    dict set group_cells [get_full_name $cell] 1
  }
}
set credit_count [dict size $group_cells]

# Compare gates: on the way from the pointers to the hold register, either
# joining both pointers or feeding only that way. The single pointer's
# inverters that also drive the write pointer loop stay outside.
set pointer_of [dict create]
foreach pattern $eco_pointer_registers {
  foreach name [cell_names [get_cells $pattern]] {
    dict set pointer_of $name $pattern
  }
}
set from_pointers [dict create]
foreach name [cell_names [get_fanout -from [get_pins -of_objects [get_cells $eco_pointer_registers] -filter "direction == output"] -flat -only_cells]] {
  dict set from_pointers $name 1
}
set way [dict create]
foreach cell [get_fanin -to [get_pins $eco_hold_register/D] -flat -only_cells] {
  if {[dict exists $from_pointers [get_full_name $cell]] && [gate $cell]} {
    dict set way [get_full_name $cell] $cell
  }
}
dict for {name cell} $way {
  set pointers [dict create]
  foreach start [owner_names [get_fanin -to [input_pins $cell] -flat -startpoints_only]] {
    if {[dict exists $pointer_of $start]} {
      dict set pointers [dict get $pointer_of $start] 1
    }
  }
  set loads [owner_names [get_pins -of_objects [get_nets -of_objects [output_pins $cell]] -filter "direction == input"]]
  if {[dict size $pointers] == [llength $eco_pointer_registers] || [all_in $loads $way]} {
    dict set group_cells $name 1
  }
}

set group_insts {}
set group_area  0.0
foreach name [dict keys $group_cells] {
  set inst [$block findInst $name]
  lappend group_insts $inst
  set group_area [expr {$group_area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
}
if {[dict size $credit_flops] == 0 || [dict size $group_cells] == $credit_count} {
  error "ECO group incomplete: [dict size $credit_flops] credit flops, [expr {[dict size $group_cells] - $credit_count}] compare gates"
}
puts [format "eco: group %s, %d credit flops, %d credit gates, %d compare gates, %.2f um2" $eco_group \
  [dict size $credit_flops] [expr {$credit_count - [dict size $credit_flops]}] \
  [expr {[dict size $group_cells] - $credit_count}] $group_area]

# ----------------------------------------------------------------------------
# ECO region
# ----------------------------------------------------------------------------

buffer_ports

# Usual sizes: the mean gate of the top's netlist and the credit flops' own
set sequential [dict create]
set gate_area  0.0
set gates      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  if {![dict exists $sequential [$master getName]]} {
    dict set sequential [$master getName] [get_property [lindex [get_lib_cells [$master getName]] 0] is_sequential]
  }
  if {![dict get $sequential [$master getName]]} {
    set gate_area [expr {$gate_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr gates
  }
}
set gate_area [expr {$gate_area / $gates}]
set flop_master [[$block findInst [lindex [dict keys $credit_flops] 0]] getMaster]
set flop_area [expr {[microns [$flop_master getWidth]] * [microns [$flop_master getHeight]]}]
set eco_area  [expr {$eco_gates * $gate_area + $eco_flops * $flop_area}]

# A first placement without timing shows where the group's cells go.
global_placement -density $place_density

set x 0.0
set y 0.0
foreach inst $group_insts {
  set box [$inst getBBox]
  set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $group_insts]}]
  set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $group_insts]}]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus NONE
  }
}

# The fence is centred there, on whole rows and sites, and the ring around it
# stays inside the spine's rows.
set rows [$block getRows]
set site [[lindex $rows 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set rows_box   [[lindex $rows 0] getBBox]
set rows_low   [$rows_box yMin]
set rows_high  [$rows_box yMax]
set rows_west  [$rows_box xMin]
set rows_east  [$rows_box xMax]
foreach row $rows {
  set box [$row getBBox]
  set rows_low  [expr {min($rows_low, [$box yMin])}]
  set rows_high [expr {max($rows_high, [$box yMax])}]
  set rows_west [expr {max($rows_west, [$box xMin])}]
  set rows_east [expr {min($rows_east, [$box xMax])}]
}

set fence_area   [expr {($group_area + $eco_area) / $eco_region_density}]
set fence_rows   [expr {max(1, round(sqrt($fence_area) / [microns $row_height]))}]
set fence_height [expr {$fence_rows * $row_height}]
set fence_sites  [expr {int(ceil($fence_area / [microns $fence_height] / [microns $site_width]))}]
set fence_width  [expr {$fence_sites * $site_width}]
set halo_rows    [expr {int(ceil($eco_halo / [microns $row_height]))}]
set halo_sites   [expr {int(ceil($eco_halo / [microns $site_width]))}]

set fence_x [expr {$rows_west + round(($x - $fence_width / 2.0 - $rows_west) / $site_width) * $site_width}]
set fence_y [expr {$rows_low + round(($y - $fence_height / 2.0 - $rows_low) / $row_height) * $row_height}]
set fence_x [expr {min(max($fence_x, $rows_west + $halo_sites * $site_width), $rows_east - $halo_sites * $site_width - $fence_width)}]
set fence_y [expr {min(max($fence_y, $rows_low + $halo_rows * $row_height), $rows_high - $halo_rows * $row_height - $fence_height)}]
set fence_box [list $fence_x $fence_y [expr {$fence_x + $fence_width}] [expr {$fence_y + $fence_height}]]

set region [odb::dbRegion_create $block $eco_group]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region {*}$fence_box
set group [odb::dbGroup_create $region $eco_group]
foreach inst $group_insts {
  $group addInst $inst
}

# The ring stays empty, fill included, so the wells of the fence's rows reach
# no tap outside it. Each row of the fence that holds no tap gets one at the
# fence's west edge, in the group.
lassign $fence_box west south east north
set tapped_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set cell [$inst getBBox]
    if {[$cell xMin] >= $west && [$cell xMax] <= $east} {
      lappend tapped_rows [$cell yMin]
    }
  }
}
set tap [[ord::get_db] findMaster $tap_master]
set fence_taps 0
foreach row $rows {
  set box [$row getBBox]
  if {[$box yMin] < $south || [$box yMax] > $north || [$box yMin] in $tapped_rows} {
    continue
  }
  set inst [odb::dbInst_create $block $tap eco_fence_tap_$fence_taps]
  $inst setOrient [$row getOrient]
  $inst setLocation $west [$box yMin]
  $inst setPlacementStatus FIRM
  $group addInst $inst
  incr fence_taps
}
puts "eco: $fence_taps taps in the fence's rows"

# Ring of blockages: south, north, west and east. A blockage with a density
# limit was kept wholly clear by the placer all the same, so the ring is a
# plain one, which the ECO removes.
lassign $fence_box west south east north
set halo_x [expr {$halo_sites * $site_width}]
set halo_y [expr {$halo_rows * $row_height}]
foreach strip [list \
    [list [expr {$west - $halo_x}] [expr {$south - $halo_y}] [expr {$east + $halo_x}] $south] \
    [list [expr {$west - $halo_x}] $north [expr {$east + $halo_x}] [expr {$north + $halo_y}]] \
    [list [expr {$west - $halo_x}] $south $west $north] \
    [list $east $south [expr {$east + $halo_x}] $north]] {
  create_blockage -region [lmap value $strip {microns $value}]
}

puts [format "eco: mean gate %.4f um2, flop %.4f um2, ECO %.2f um2" $gate_area $flop_area $eco_area]
puts [format "eco: fence %.3f %.3f %.3f %.3f (%.3f x %.3f um, %.2f um2), ring %.3f um" \
  {*}[lmap value $fence_box {microns $value}] [microns $fence_width] [microns $fence_height] \
  [expr {[microns $fence_width] * [microns $fence_height]}] [microns $halo_y]]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -format end -digits 1
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_design_area

# Spine use: the top's cells over the area of its rows
set cell_area  0.0
set cells      0
set slvt       0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getType] eq "CORE_WELLTAP" || [$master getType] eq "ENDCAP"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}
puts [format "spine: %d cells, %.1f um2 in %.1f um2 of rows, %.1f%%" $cells $cell_area $row_area [expr {100.0 * $cell_area / $row_area}]]
puts [format "spine: SLVT %d (%.1f%%)" $slvt [expr {100.0 * $slvt / $cells}]]
report_eco_room place

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

write_db      $::env(OUT).odb
write_def     $::env(OUT).def
write_verilog -remove_cells [list $tap_master] $::env(OUT).v
