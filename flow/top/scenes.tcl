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
