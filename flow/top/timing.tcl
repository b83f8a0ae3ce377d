# ============================================================================
# timing.tcl : placed top timing in one mode
# ============================================================================

source flow/common/kit.tcl
source flow/top/settings.tcl

set_thread_count $::env(THREADS)
read_kit_liberty slow
read_liberty $::env(BANK_LIB)
read_db $::env(IN).odb
read_sdc $::env(SDC)
set_kit_rc
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Summary and checks
# ----------------------------------------------------------------------------

set report $::env(OUT).rpt
report_worst_slack -max -digits 1 >  $report
report_tns -digits 1              >> $report
report_worst_slack -min -digits 1 >> $report
check_setup -verbose              >> $report

# ----------------------------------------------------------------------------
# Longest paths with their depth
# ----------------------------------------------------------------------------

# Depth counts the cells that drive a net between the launching register (or
# port) and the end point, buffers included.
set table [open $report a]
puts $table "\nslack_ps levels start -> end"
foreach path_end [find_timing_paths -path_delay max -group_path_count 30 -sort_by_slack] {
  set pins [lreverse [[$path_end path] pins]]
  while {[llength $pins] > 1 && [get_property [lindex $pins 1] is_register_clock]} {
    set pins [lrange $pins 1 end]
  }
  set levels 0
  foreach pin [lrange $pins 1 end-1] {
    if {[$pin is_driver]} {
      incr levels
    }
  }
  puts $table [format "%8.1f %6d %s -> %s" [sta::time_sta_ui [$path_end slack]] $levels \
    [get_full_name [lindex $pins 0]] [get_full_name [lindex $pins end]]]
}
close $table

# ----------------------------------------------------------------------------
# Path detail
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 20 -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -format end -digits 1 >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
