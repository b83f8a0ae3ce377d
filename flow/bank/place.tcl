# ============================================================================
# place.tcl : placement, scan stitching and repair of the bank
# ============================================================================

source flow/common/kit.tcl
source flow/bank/settings.tcl

set_thread_count $::env(THREADS)
read_kit_liberty slow
read_db $::env(IN).odb
read_sdc $::env(SDC)
set_kit_rc

set_dont_use $repair_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The flops are cut into one strip per chain from west to east, and each chain
# runs from its scan_in pin to the nearest flop not yet taken. SDFH has only
# QN, so every link inverts. Each scan_out is gated by scan_en, so it stays at
# 0 outside shift as the RTL's tie-off did.
set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
# Scan flops are found by their SI pin, not by master: timing-driven global
# placement may already have resized some of them to a drive that the swap
# list does not name.
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 1 $flops]
set scan_enable [[$block findBTerm scan_en] getNet]
set gate_master   [[ord::get_db] findMaster $scan_out_gate]
set buffer_master [[ord::get_db] findMaster $scan_out_buffer]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * [llength $flops] / $scan_chains}]
  set last  [expr {($chain + 1) * [llength $flops] / $scan_chains - 1}]
  set strip [lrange $flops $first $last]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set pin_box [[lindex [$scan_in getBPins] 0] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  # Nearest flop first
  set length 0
  while {[llength $strip] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach entry $strip {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $strip $best] inst x y
    set strip [lreplace $strip $best $best]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_link"]
      [$inst findITerm QN] connect $net
    }
    set length [expr {$length + $best_distance / double($dbu)}]
  }

  # Replace the tie-off driver of scan_out with the gate
  set scan_out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$scan_out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set inputs {}
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend inputs [$input getNet]
        }
      }
      odb::dbInst_destroy $driver
      foreach input_net $inputs {
        if {[llength [$input_net getITerms]] == 1 && [llength [$input_net getBTerms]] == 0} {
          set tie [[lindex [$input_net getITerms] 0] getInst]
          if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $input_net
          }
        }
      }
    }
  }
  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $gated
  $gate setLocation [expr {round($x)}] [expr {round($y)}]
  $gate setPlacementStatus PLACED

  # The port buffer goes in here, since buffer_ports skips an output that
  # case analysis holds constant.
  set pin_box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $scan_out_net
  $buffer setLocation [$pin_box xMin] [expr {min([$pin_box yMin], [[$block getDieArea] yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setPlacementStatus PLACED

  puts [format "scan chain %d: %d flops, %.1f um of links" $chain [expr {$last - $first + 1}] $length]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Ports are buffered once the chains have their scan_in loads and scan_out gates.
buffer_ports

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
# Checks
# ----------------------------------------------------------------------------

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Every endpoint must be timed and every input and output must have a delay.
check_setup -verbose > $::env(OUT).check_setup.rpt
set report [open $::env(OUT).check_setup.rpt]
set gaps   [string trim [read $report]]
close $report
if {$gaps ne ""} {
  puts $gaps
  error "constraints leave gaps, see $::env(OUT).check_setup.rpt"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_design_area

set cells     0
set slvt      0
set block     [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "placed standard cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

write_db      $::env(OUT).odb
write_def     $::env(OUT).def
write_verilog -remove_cells [list $tap_master] $::env(OUT).v
