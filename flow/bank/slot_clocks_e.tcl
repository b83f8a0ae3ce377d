# ============================================================================
# slot_clocks_e.tcl : bank E's slot clock gates clocked late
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

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Delay ahead of the slot clock gates and the SRAMs
# ----------------------------------------------------------------------------

set delay_master [[ord::get_db] findMaster $clock_buffer]

# A chain of tree buffers between a clock pin and the net that drove it
proc delay_clock_pin {iterm count prefix} {
  global block delay_master
  set source [$iterm getNet]
  set box    [[$iterm getInst] getBBox]
  for {set step 0} {$step < $count} {incr step} {
    set buffer [odb::dbInst_create $block $delay_master ${prefix}_$step]
    set net    [odb::dbNet_create $block ${prefix}_${step}_clock]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set source $net
  }
  $iterm disconnect
  $iterm connect $source
}

# The balanced tree clocks each gate a gate delay and a leaf ahead of the
# registers, while its enable comes from the late write inputs. A chain of
# tree buffers ahead of each gate clocks it and its 64 flops later, so that
# skew on purpose pays for part of that lead. The chain is kept short enough
# that every register at a port stays within the sign-off's port skew of the
# mean arrival.
set gates {}
foreach inst [$block getInsts] {
  if {[string match $slot_gate_pattern [$inst getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] != $slot_gates} {
  error "expected $slot_gates slot clock gates, found [llength $gates]"
}

# Each gate also takes the SLVT flavour of its size, whose enable setup at
# the slow corner is about 15 ps below the LVT one's, and later repairs keep it.
set index 0
foreach gate $gates {
  set master [[$gate getMaster] getName]
  regsub {_ASAP7_75t_[A-Z]+$} $master _ASAP7_75t_SL fast_master
  $gate swapMaster [[ord::get_db] findMaster $fast_master]
  delay_clock_pin [$gate findITerm CLK] $slot_gate_delay_buffers slot_gate_delay_$index
  $gate setDoNotTouch 1
  puts "clock: [$gate getName] ($master to $fast_master) behind $slot_gate_delay_buffers buffers"
  incr index
}

# The late slots take the mean arrival, which the write controls count from,
# past the SRAMs on their ungated leaves. The SRAMs' own clock buffers get a
# delay too, which the read data, with the most setup in hand, pays for.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set buffer [net_driver [[$inst findITerm $sram_clock_pin] getNet]]
    delay_clock_pin [$buffer findITerm A] $sram_clock_delay_buffers "[string map {. _ / _} [$inst getName]]_clock_delay"
    puts "clock: [$inst getName] behind $sram_clock_delay_buffers buffers"
  }
}
detailed_placement

# ----------------------------------------------------------------------------
# Repair against the skewed tree
# ----------------------------------------------------------------------------

read_modes
estimate_parasitics -placement
report_scenes delayed

repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_scenes slot_clocks
report_clock_latency -clocks core_clk
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -group_path_count 10 -format end -digits 1
report_checks -path_delay min -scenes fast -group_path_count 10 -format end -digits 1
report_checks -path_delay min -scenes shift_fast -group_path_count 10 -format end -digits 1
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
report_design_area

lassign [count_cells] cells slvt
puts [format "slot_clocks standard cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
if {$slvt > $slvt_limit * $cells} {
  error "SLVT cells above [expr {100 * $slvt_limit}]% of all cells"
}

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

write_db  $::env(OUT).odb
write_def $::env(OUT).def
