# ============================================================================
# parasitics.tcl : extracted SPEF and clock insertion, one corner
# ============================================================================

source flow/common/kit.tcl

set corner $::env(CORNER)

set_thread_count $::env(THREADS)
read_kit_liberty $corner
foreach file $::env(BLOCK_LIBS) {
  read_liberty $file
}
read_db $::env(IN).odb

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# ASAP7's rules hold one RC model, so every corner's file carries the same
# wires. Each is written in its corner's own session all the same.
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# ----------------------------------------------------------------------------
# Clock insertion
# ----------------------------------------------------------------------------

proc spread {label pins} {
  set times {}
  foreach pin $pins {
    lappend times [get_property $pin arrival_max_rise]
  }
  if {[llength $times] == 0} {
    return
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [format "%-16s %6d %9.1f %9.1f %9.1f" $label [llength $times] \
    [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}

# Hardened blocks and SRAMs are listed apart from the registers.
set block [ord::get_db_block]

set report [open $::env(REPORT) w]
puts $report "# clock insertion of $::env(LEVEL) at $corner ($kit_corner_tag($corner)), late rising edge at each clock pin, ps"
puts $report "# clock      sinks             count       min      mean       max"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set registers {}
  set macros [dict create]
  foreach pin [all_registers -clock $name -clock_pins -edge_triggered] {
    set cell   [get_property $pin instance]
    set master [get_property $cell ref_name]
    if {[[[$block findInst [get_full_name $cell]] getMaster] isBlock]} {
      dict lappend macros $master $pin
    } elseif {![string match ICG* $master]} {
      lappend registers $pin
    }
  }
  if {[llength $registers] == 0 && [dict size $macros] == 0} {
    error "clock $name reaches no register"
  }
  set line [spread registers $registers]
  if {$line ne ""} {
    puts $report [format "%-12s %s" $name $line]
  }
  dict for {master pins} $macros {
    puts $report [format "%-12s %s" $name [spread $master $pins]]
  }
}
close $report
