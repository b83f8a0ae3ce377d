# ============================================================================
# route.tcl : bank global and detailed routing, fill, final database
# ============================================================================

source flow/common/kit.tcl
source flow/bank/settings.tcl
source flow/bank/timing.tcl

set_thread_count $::env(THREADS)
read_corners
read_db $::env(IN).odb
set ::clock_tree_built 1
read_modes
set_kit_rc

set_dont_use $repair_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# An overflow stops the stage here, with the congestion report beside the log.
if {[catch {global_route -congestion_report_file $::env(OUT).congestion.rpt -verbose} message]} {
  puts $message
  error "global route overflows, see $::env(OUT).congestion.rpt"
}

estimate_parasitics -global_routing
report_scenes global_route

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_scenes repaired

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $::env(OUT).drc.rpt -top_routing_layer $max_routing_layer

# ASAP7 has no antenna rules and no diode cell, so any violation found here
# stops the stage.
set antenna_violations [check_antennas -report_file $::env(OUT).antenna.rpt]
if {$antenna_violations > 0} {
  error "$antenna_violations antenna violations, see $::env(OUT).antenna.rpt"
}

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

filler_placement $fill_masters
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

# Written before extraction, which drops the router's patches.
write_db      $::env(OUT).odb
write_def     $::env(OUT).def
write_verilog -remove_cells [concat [list $tap_master] $fill_masters] $::env(OUT).v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

report_extracted route
