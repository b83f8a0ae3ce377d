# ============================================================================
# scenes.tcl : top timing scenes by mode and corner
# ============================================================================

set timing_scenes {slow fast shift_slow shift_fast}

# Both corners are read before the database, with the bank's view of each.
proc read_corners {} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach file [kit_liberty_files $corner] {
      read_liberty -corner $corner $file
    }
  }
  read_liberty -corner slow $::env(BANK_LIB)
  read_liberty -corner fast $::env(BANK_FAST_LIB)
}

# The shift scenes are made once, the first time the modes are read.
proc read_modes {} {
  read_sdc -mode func $::env(SDC)
  read_sdc -mode shift $::env(SHIFT_SDC)
  if {[llength [get_scenes -modes shift]] == 0} {
    define_scene shift_slow -mode shift -liberty [concat [kit_liberty_files slow] [list $::env(BANK_LIB)]]
    define_scene shift_fast -mode shift -liberty [concat [kit_liberty_files fast] [list $::env(BANK_FAST_LIB)]]
  }
}

# One line a scene, in ps: worst and total setup slack, then hold
proc report_scenes {stage} {
  global timing_scenes
  foreach name $timing_scenes {
    set scene [sta::find_scene $name]
    puts [format "timing %s %-10s setup WNS %8.1f TNS %9.1f  hold WNS %7.1f TNS %8.1f" $stage $name \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  }
}

# Cells of the top without taps, fill and banks, the share of SLVT among
# them, and their area over the spine's rows
proc report_spine {stage} {
  set block     [ord::get_db_block]
  set dbu       [$block getDefUnits]
  set cells     0
  set slvt      0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      continue
    }
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
  }
  puts [format "spine %s: %d cells, %.1f um2 in %.1f um2 of rows, %.1f%%, SLVT %d (%.1f%%)" $stage \
    $cells $cell_area $row_area [expr {100.0 * $cell_area / $row_area}] $slvt [expr {100.0 * $slvt / $cells}]]
}

# Clock arrival at the registers on port paths against all registers of
# core_clk, late edge at the slow corner, in ps
proc report_port_registers {stage} {
  set all {}
  foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
    set cell [get_property $pin instance]
    if {![get_property $cell is_macro] && ![string match ICG* [get_property $cell ref_name]]} {
      dict set all [get_full_name $cell] [get_property $pin arrival_max_rise]
    }
  }
  set cells {}
  foreach pin [get_fanout -from [get_ports -filter "direction == input && name != core_clk && name != ring_clk && name != scan_en && name != test_mode"] -endpoints_only -flat] {
    lappend cells [get_full_name [get_property $pin instance]]
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    lappend cells [get_full_name [get_property $pin instance]]
  }
  set port {}
  foreach cell [lsort -unique $cells] {
    if {[dict exists $all $cell]} {
      lappend port [dict get $all $cell]
    }
  }
  set times [dict values $all]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "clock %s: %d registers, latency %.1f to %.1f ps, mean %.1f ps" $stage [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
  puts [format "clock %s: %d port registers, latency %.1f to %.1f ps, %.1f ps at most from the mean" $stage \
    [llength $port] [tcl::mathfunc::min {*}$port] [tcl::mathfunc::max {*}$port] \
    [expr {max([tcl::mathfunc::max {*}$port] - $mean, $mean - [tcl::mathfunc::min {*}$port])}]]
}

# ----------------------------------------------------------------------------
# ECO room
# ----------------------------------------------------------------------------

proc overlap {box x1 y1 x2 y2} {
  set width  [expr {min([$box xMax], $x2) - max([$box xMin], $x1)}]
  set height [expr {min([$box yMax], $y2) - max([$box yMin], $y1)}]
  return [expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}]
}

# Cells in the ECO fence and in its ring, and the room left in the fence,
# counted in gates of the top's mean size and in the group's flops. Fill
# cells count as free. Returns the free area, the ECO's need and the mean
# gate, in um2.
proc report_eco_room {stage} {
  global eco_group eco_gates eco_flops
  set block  [ord::get_db_block]
  set dbu2   [expr {double([$block getDefUnits]) ** 2}]
  set region [$block findRegion $eco_group]
  if {$region eq "NULL"} {
    error "no region $eco_group"
  }
  set fence [lindex [$region getBoundaries] 0]
  lassign [list [$fence xMin] [$fence yMin] [$fence xMax] [$fence yMax]] west south east north
  set fence_area [expr {($east - $west) * double($north - $south)}]

  set rings {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $east && [$box xMax] >= $west && [$box yMin] <= $north && [$box yMax] >= $south} {
      lappend rings $box
    }
  }
  set ring_area 0.0
  foreach ring $rings {
    set ring_area [expr {$ring_area + [$ring dx] * double([$ring dy])}]
  }

  set used      0.0
  set ring_used 0.0
  set members   0
  set strangers 0
  set outside   0
  set gate_area 0.0
  set gates     0
  set flop_area 0.0
  set flops     0
  set sequential [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILLER* [$master getName]]} {
      continue
    }
    set box  [$inst getBBox]
    set area [expr {[$master getWidth] * double([$master getHeight])}]
    set name [$master getName]
    if {![dict exists $sequential $name]} {
      set cell [lindex [get_lib_cells -quiet $name] 0]
      dict set sequential $name [expr {$cell ne "" && [get_property $cell is_sequential]}]
    }
    set in_group [expr {[$inst getGroup] ne "NULL" && [[$inst getGroup] getName] eq $eco_group}]
    if {$in_group && [dict get $sequential $name]} {
      set flop_area [expr {$flop_area + $area}]
      incr flops
    } elseif {[$master getType] eq "CORE" && ![dict get $sequential $name]} {
      set gate_area [expr {$gate_area + $area}]
      incr gates
    }
    set inside [overlap $box $west $south $east $north]
    set used [expr {$used + $inside}]
    if {$in_group} {
      incr members
      if {$inside < $area} {
        incr outside
      }
    } elseif {$inside > 0} {
      incr strangers
    }
    foreach ring $rings {
      set ring_used [expr {$ring_used + [overlap $box [$ring xMin] [$ring yMin] [$ring xMax] [$ring yMax]]}]
    }
  }
  set gate_area [expr {$gate_area / $gates / $dbu2}]
  set flop_area [expr {$flops > 0 ? $flop_area / $flops / $dbu2 : 0.0}]
  set free      [expr {($fence_area - $used) / $dbu2}]
  set need      [expr {$eco_gates * $gate_area + $eco_flops * $flop_area}]

  puts [format "eco %s: fence %.2f um2, %d group cells (%d not wholly inside), %d other cells inside, %.1f%% used" \
    $stage [expr {$fence_area / $dbu2}] $members $outside $strangers [expr {100.0 * $used / $fence_area}]]
  puts [format "eco %s: %.2f um2 free, %.0f gates of %.4f um2 or %.0f flops of %.4f um2; the ECO needs %.2f um2" \
    $stage $free [expr {$free / $gate_area}] $gate_area [expr {$flop_area > 0 ? $free / $flop_area : 0}] $flop_area $need]
  if {$ring_area > 0} {
    puts [format "eco %s: ring %.2f um2, %.1f%% used" $stage [expr {$ring_area / $dbu2}] [expr {100.0 * $ring_used / $ring_area}]]
  }
  return [list $free $need $gate_area]
}

# Sinks of a clock net, and their worst slew in ps
proc leaf_figures {net} {
  set sinks 0
  set slew  0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
      set pin [get_pins [$iterm getName]]
      set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
  }
  return [list $sinks $slew]
}

# Sinks and slew of each clock leaf of the ECO group's flops, now and with
# its share of eco_flops more flops of the group's size at its flops' centre,
# on placement estimates. Returns the worst leaf's sinks and slew with the
# ECO, in ps.
proc report_eco_leaf {stage} {
  global eco_group eco_flops clock_leaf_fanout clock_leaf_slew
  set block [ord::get_db_block]
  set leaves [dict create]
  set master ""
  foreach inst [[$block findGroup $eco_group] getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
      set master [$inst getMaster]
    }
  }
  set share [expr {($eco_flops + [dict size $leaves] - 1) / [dict size $leaves]}]
  set worst_sinks 0
  set worst_slew  0.0

  dict for {name flops} $leaves {
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set x 0
    set y 0
    foreach inst $flops {
      set box [$inst getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2 / [llength $flops]}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2 / [llength $flops]}]
    }

    lassign [leaf_figures $net] sinks slew
    puts [format "eco %s: clock leaf %s (%s) drives %d sinks, %d of the group, slew %.1f ps" $stage \
      [$driver getName] [[$driver getMaster] getName] $sinks [llength $flops] $slew]

    # The leaf net is kept from repair, and is opened for the probes alone.
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    set extra {}
    for {set index 0} {$index < $share} {incr index} {
      set inst [odb::dbInst_create $block $master eco_leaf_probe_$index]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      [$inst findITerm CLK] connect $net
      lappend extra $inst
    }
    estimate_parasitics -placement
    lassign [leaf_figures $net] probe_sinks probe_slew
    foreach inst $extra {
      odb::dbInst_destroy $inst
    }
    $net setDoNotTouch $kept
    estimate_parasitics -placement
    lassign [leaf_figures $net] check_sinks estimate_slew

    puts [format "eco %s: with %d more flops %d of %d sinks, slew %.1f ps (%.1f now, estimated) against %.1f ps" \
      $stage $share $probe_sinks $clock_leaf_fanout $probe_slew $estimate_slew $clock_leaf_slew]
    set worst_sinks [expr {max($worst_sinks, $probe_sinks)}]
    set worst_slew  [expr {max($worst_slew, $probe_slew)}]
  }
  return [list $worst_sinks $worst_slew]
}
