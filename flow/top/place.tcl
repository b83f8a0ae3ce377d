# ============================================================================
# place.tcl : timing-driven placement of the spine around the banks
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
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -format end -digits 1
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_design_area

# Spine use: the top's cells over the area of its rows
set block      [ord::get_db_block]
set dbu        [$block getDefUnits]
set cell_area  0.0
set cells      0
set slvt       0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getType] eq "CORE_WELLTAP" || [$master getType] eq "ENDCAP"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}
puts [format "spine: %d cells, %.1f um2 in %.1f um2 of rows, %.1f%%" $cells $cell_area $row_area [expr {100.0 * $cell_area / $row_area}]]
puts [format "spine: SLVT %d (%.1f%%)" $slvt [expr {100.0 * $slvt / $cells}]]

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

write_db      $::env(OUT).odb
write_def     $::env(OUT).def
write_verilog -remove_cells [list $tap_master] $::env(OUT).v
