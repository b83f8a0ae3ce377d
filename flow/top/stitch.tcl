# ============================================================================
# stitch.tcl : top scan chains stitched by location
# ============================================================================

source flow/common/kit.tcl
source flow/top/settings.tcl

set_thread_count $::env(THREADS)
read_kit_liberty slow
read_liberty $::env(BANK_LIB)
read_db $::env(IN).odb
read_sdc $::env(SDC)
set_kit_rc

set_dont_use $repair_dont_use
source $::env(LAYOUT_HOOK)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc port_centre {block name} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Flops by clock domain
# ----------------------------------------------------------------------------

# A flop behind a clock gate belongs to the gate's clock.
proc clock_root {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[string match ICG* [[$driver getMaster] getName]]} {
        return [clock_root [[$driver findITerm CLK] getNet]]
      }
      error "clock net [$net getName] is driven by [$driver getName]"
    }
  }
  error "clock net [$net getName] has no driver"
}

# A scan flop is any cell with a scan input, whatever size repair gave it.
set domain_flops [dict create core_clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
    continue
  }
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $domain_flops $clock]} {
    error "flop [$inst getName] is clocked by $clock"
  }
  dict lappend domain_flops $clock $inst
}
dict for {clock flops} $domain_flops {
  puts "stitch: $clock has [llength $flops] flops"
}

# ----------------------------------------------------------------------------
# Units of one flop, of a synchronizer pair, or of the ECO group
# ----------------------------------------------------------------------------

# The group's flops in nearest-neighbour order from the westmost, placed at
# their mean position
proc group_unit {flops} {
  set left [lsort -integer -index 0 [lmap inst $flops {list [lindex [centre $inst] 0] $inst}]]
  set order {}
  set remaining [lmap entry $left {lindex $entry 1}]
  set current [lindex $remaining 0]
  while {[llength $remaining] > 0} {
    lassign [centre $current] x y
    set best 0
    set best_distance -1
    set position 0
    foreach inst $remaining {
      lassign [centre $inst] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $position
        set best_distance $distance
      }
      incr position
    }
    set current [lindex $remaining $best]
    lappend order $current
    set remaining [lreplace $remaining $best $best]
  }
  set x 0
  set y 0
  foreach inst $order {
    lassign [centre $inst] inst_x inst_y
    incr x [expr {$inst_x / [llength $order]}]
    incr y [expr {$inst_y / [llength $order]}]
  }
  return [list [list $x $y] $order]
}

# A synchronizer's first stage is followed in its chain by its own second
# stage, so its output feeds that flop alone and no chain ends on it. The
# ECO group's flops form one unit, so that they lie side by side in one chain
# and the ECO's flops can be stitched in beside them.
proc chain_units {flops} {
  global eco_group
  set names {}
  foreach inst $flops {
    dict set names [$inst getName] $inst
  }
  set units {}
  set taken {}
  set group {}
  foreach inst $flops {
    if {[$inst getGroup] ne "NULL" && [[$inst getGroup] getName] eq $eco_group} {
      lappend group $inst
      dict set taken [$inst getName] 1
    }
  }
  if {[llength $group] > 0} {
    lappend units [group_unit $group]
  }
  foreach inst $flops {
    set name [$inst getName]
    if {[dict exists $taken $name]} {
      continue
    }
    if {[regexp {^(.*\.)stage2(\$_DFF_P_)?$} $name]} {
      continue
    }
    if {[regsub {^(.*\.)stage1(\$_DFF_P_)?$} $name {\1stage2\2} partner]} {
      if {![dict exists $names $partner]} {
        error "synchronizer $name has no second stage in its domain"
      }
      lappend units [list [centre $inst] [list $inst [dict get $names $partner]]]
      dict set taken $partner 1
    } else {
      lappend units [list [centre $inst] [list $inst]]
    }
    dict set taken $name 1
  }
  foreach inst $flops {
    if {![dict exists $taken [$inst getName]]} {
      error "second stage [$inst getName] has no first stage"
    }
  }
  return $units
}

# ----------------------------------------------------------------------------
# Chain order and wiring
# ----------------------------------------------------------------------------

# From the scan_in pin, each link goes to the nearest unit not yet taken.
# SDFH has only QN, so every link inverts.
proc stitch_chain {block index units} {
  global scan_out_gate scan_port_buffer dbu
  set scan_enable [[$block findBTerm scan_en] getNet]
  lassign [port_centre $block "scan_in\[$index\]"] x y

  # Port buffer, which the placement's port buffering skipped while the
  # input had no load
  set net [odb::dbNet_create $block "scan_in_buffered_$index"]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_port_buffer] "scan_in_buffer_$index"]
  [$buffer findITerm A] connect [port_net $block "scan_in\[$index\]"]
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED

  set order  {}
  set length 0.0
  while {[llength $units] > 0} {
    set best 0
    set best_distance -1
    set position 0
    foreach unit $units {
      lassign [lindex $unit 0] unit_x unit_y
      set distance [expr {abs($unit_x - $x) + abs($unit_y - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $position
        set best_distance $distance
      }
      incr position
    }
    lassign [lindex $units $best] place flops
    lassign $place x y
    set units [lreplace $units $best $best]
    set length [expr {$length + $best_distance / double($dbu)}]
    foreach inst $flops {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_link"]
        [$inst findITerm QN] connect $net
      }
      lappend order $inst
    }
  }

  # The RTL ties the top's scan outputs low through a buffer. That driver
  # goes, and the tie cell too once nothing else reads it.
  set scan_out_net [port_net $block "scan_out\[$index\]"]
  foreach iterm [$scan_out_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set inputs {}
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs [$input getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input_net $inputs {
      set loads [$input_net getITerms]
      if {[llength $loads] == 1 && [llength [$input_net getBTerms]] == 0} {
        set tie [[lindex $loads 0] getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $input_net
        }
      }
    }
  }

  # scan_out is gated by scan_en, so it stays low outside shift.
  set gated [odb::dbNet_create $block "scan_out_gated_$index"]
  set gate  [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_gate] "scan_out_gate_$index"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $gated
  $gate setLocation [expr {round($x)}] [expr {round($y)}]
  $gate setPlacementStatus PLACED

  lassign [port_centre $block "scan_out\[$index\]"] pin_x pin_y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_port_buffer] "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $scan_out_net
  $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED

  puts [format "stitch: chain %d, %d flops, %.1f um of links" $index [llength $order] $length]
  return $order
}

# ----------------------------------------------------------------------------
# Chain ports
# ----------------------------------------------------------------------------

# Scan inputs that the RTL leaves without a load belong to the top's own
# chains, the last of them to the ring_clk chain. The rest run through the
# bank pairs. The core_clk chains must be as many as the core flops need at
# scan_chain_limit a chain, less room for the ECO's flops, and the package's
# TOP_SCAN_CHAINS sets the ports.
set bank_ports {}
set top_ports  {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    lappend top_ports $index
  } else {
    lappend bank_ports $index
  }
}
set top_ports       [lsort -integer $top_ports]
set scan_ring_chain [lindex $top_ports end]
set core_ports      [lrange $top_ports 0 end-1]

set core_count [llength [dict get $domain_flops core_clk]]
set chain_room [expr {$scan_chain_limit - $eco_flops}]
set core_needed [expr {($core_count + $chain_room - 1) / $chain_room}]
puts "stitch: [llength $bank_ports] bank chains, [llength $core_ports] core chains, ring chain $scan_ring_chain"
if {[llength $core_ports] != $core_needed} {
  error "$core_count core_clk flops need $core_needed chains of at most $chain_room flops, so TOP_SCAN_CHAINS\
    must be [expr {[llength $bank_ports] + $core_needed + 1}], not [expr {[llength $bank_ports] + [llength $top_ports]}]"
}

# ----------------------------------------------------------------------------
# Core chains in strips from west to east, and the ring chain
# ----------------------------------------------------------------------------

set core_units [lsort -integer -index {0 0} [chain_units [dict get $domain_flops core_clk]]]
set chains {}
set strip {}
set filled 0
set chain_position 0
foreach unit $core_units {
  lappend strip $unit
  incr filled [llength [lindex $unit 1]]
  set chain_index [lindex $core_ports $chain_position]
  if {$filled >= ($chain_position + 1) * $core_count / [llength $core_ports]} {
    dict set chains $chain_index [stitch_chain $block $chain_index $strip]
    set strip {}
    incr chain_position
  }
}
if {[llength $strip] > 0} {
  error "[llength $strip] core units left after the last chain"
}

set ring_units [chain_units [dict get $domain_flops ring_clk]]
dict set chains $scan_ring_chain [stitch_chain $block $scan_ring_chain $ring_units]

# ----------------------------------------------------------------------------
# Chain list for the shift simulation
# ----------------------------------------------------------------------------

set list_file [open $::env(CHAINS) w]
puts $list_file "# Top scan chains of [file tail $::env(OUT)].odb, written by flow/top/stitch.tcl."
puts $list_file "# chain position clock instance; position 0 is next to scan_in. Names are the"
puts $list_file "# netlist's escaped identifiers without the backslash. Every link"
puts $list_file "# inverts (SI takes the previous flop's QN), and scan_out is QN of the last flop"
puts $list_file "# ANDed with scan_en."
dict for {index order} $chains {
  set clock [expr {$index == $scan_ring_chain ? "ring_clk" : "core_clk"}]
  puts $list_file "# chain $index: scan_in\[$index\] -> [llength $order] flops -> scan_out\[$index\]"
  set position 0
  set group {}
  foreach inst $order {
    puts $list_file "$index $position $clock [string map {\\ {}} [$inst getName]]"
    if {[$inst getGroup] ne "NULL" && [[$inst getGroup] getName] eq $eco_group} {
      lappend group $position
    }
    incr position
  }
  if {[llength $group] > 0} {
    set line "ECO group $eco_group: chain $index, positions [lindex $group 0] to [lindex $group end], [llength $group] flops"
    puts $list_file "# $line"
    puts "stitch: $line"
  }
}
close $list_file

foreach {index order} $chains {
  set last [[lindex $order end] getName]
  if {[regexp {\.stage1(\$_DFF_P_)?$} $last]} {
    error "chain $index ends on synchronizer stage $last"
  }
  if {[llength $order] > $scan_chain_limit} {
    puts "stitch: chain $index holds [llength $order] flops, above $scan_chain_limit"
  }
}

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

# scan_en and test_mode are released from case analysis here so that the
# scan_en tree and the new links are repaired as in shift mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

global_connect
estimate_parasitics -placement
repair_design

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports and checkpoint
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db      $::env(OUT).odb
write_def     $::env(OUT).def
write_verilog -remove_cells [list $tap_master] $::env(OUT).v
