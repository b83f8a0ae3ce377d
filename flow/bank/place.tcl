# ============================================================================
# place.tcl : timing-driven placement and repair of the bank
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

buffer_ports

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
