# ============================================================================
# cts.tcl : bank clock tree, timing repair at both corners
# ============================================================================

source flow/common/kit.tcl
source flow/bank/settings.tcl
source flow/bank/timing.tcl

set_thread_count $::env(THREADS)
read_corners
read_db $::env(IN).odb
read_modes
set_kit_rc
set_wire_rc -clock -layer $clock_wire_layer

set_dont_use $repair_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# Left on the clock net, the SRAMs would get a macro tree of their own, which
# is balanced apart from the registers. They are hung on the register tree
# once it stands, so their inputs see the registers' skew only.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    [$inst findITerm $sram_clock_pin] disconnect
    lappend srams $inst
  }
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

clock_tree_synthesis -root_buf $clock_buffer -buf_list [list $clock_buffer] -max_skew $clock_max_skew

# ----------------------------------------------------------------------------
# Ungated leaves
# ----------------------------------------------------------------------------

set clock_port_net [[$block findBTerm core_clk] getNet]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The net that feeds the buffer driving this one, or "" above a clock gate
proc net_above {net} {
  set driver [net_driver $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    return ""
  }
  return [[$driver findITerm A] getNet]
}

# A leaf is ungated when its buffers lead back to the clock port without a
# clock gate on the way.
proc reaches_port {net port_net} {
  while {$net ne $port_net} {
    set net [net_above $net]
    if {$net eq ""} {
      return 0
    }
  }
  return 1
}

proc nearest_leaf {leaves x y} {
  set best ""
  set best_distance -1
  foreach net $leaves {
    set box [[net_driver $net] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net in $leaves || $net eq $clock_port_net} {
    continue
  }
  if {[net_driver $net] ne "" && [reaches_port $net $clock_port_net]} {
    lappend leaves $net
  }
}
if {[llength $leaves] == 0} {
  error "no ungated clock leaf found"
}

# ----------------------------------------------------------------------------
# SRAM clock pins beside the nearest ungated leaf
# ----------------------------------------------------------------------------

# Each SRAM gets a buffer of its own, driven from the same net as the nearest
# leaf buffer, so it is clocked with the registers and its 25 fF pin does not
# slow that leaf.
set buffer_master [[ord::get_db] findMaster $clock_buffer]
foreach sram $srams {
  set pin [$sram findITerm $sram_clock_pin]
  set pin_box [$pin getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set leaf   [nearest_leaf $leaves $x $y]
  set parent [net_above $leaf]

  set name   "[string map {. _ / _} [$sram getName]]_clock"
  set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
  set net    [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  puts "clock: [$sram getName]/$sram_clock_pin on [$net getName], beside [$leaf getName]"
}
detailed_placement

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
repair_timing -setup -setup_margin $setup_margin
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
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency -clocks core_clk
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -group_path_count 10 -format end -digits 1
report_checks -path_delay min -scenes fast -group_path_count 10 -format end -digits 1
report_checks -path_delay min -scenes shift_fast -group_path_count 10 -format end -digits 1
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
report_design_area

lassign [count_cells] cells slvt
puts [format "cts standard cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
if {$slvt > $slvt_limit * $cells} {
  error "SLVT cells above [expr {100 * $slvt_limit}]% of all cells"
}

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

write_db  $::env(OUT).odb
write_def $::env(OUT).def
