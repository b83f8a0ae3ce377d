# ============================================================================
# timing.tcl : bank timing scenes by mode and corner
# ============================================================================

# Both corners are loaded before the database. Each mode is timed at both,
# and the SRAM's typical view stands in at each (kit.tcl).
set timing_scenes {slow fast shift_slow shift_fast}

proc read_corners {} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach file [kit_liberty_files $corner] {
      read_liberty -corner $corner $file
    }
  }
}

# The shift scenes are made once, the first time the modes are read.
proc read_modes {} {
  read_sdc -mode func $::env(SDC)
  read_sdc -mode shift $::env(SHIFT_SDC)
  if {[llength [get_scenes -modes shift]] == 0} {
    define_scene shift_slow -mode shift -liberty [kit_liberty_files slow]
    define_scene shift_fast -mode shift -liberty [kit_liberty_files fast]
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

# Cells without taps, fill and macros, and the share of SLVT among them
proc count_cells {} {
  set cells 0
  set slvt  0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $cells $slvt]
}

# Extraction, then the stage's reports on the extracted wires
proc report_extracted {stage} {
  global kit_platform
  extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
  write_spef $::env(OUT).spef
  read_spef $::env(OUT).spef
  read_modes

  report_scenes $stage
  report_clock_skew -setup
  report_clock_skew -hold
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -scenes slow -group_path_count 10 -format end -digits 1
  report_checks -path_delay min -scenes fast -group_path_count 10 -format end -digits 1
  report_checks -path_delay min -scenes shift_fast -group_path_count 10 -format end -digits 1
  report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
  report_design_area

  lassign [count_cells] cells slvt
  puts [format "%s standard cells %d, SLVT %d (%.1f%%)" $stage $cells $slvt [expr {100.0 * $slvt / $cells}]]
}
