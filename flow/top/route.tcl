# ============================================================================
# route.tcl : top global and detailed routing, antennas and fill
# ============================================================================

source flow/common/kit.tcl
source flow/top/settings.tcl
source flow/top/scenes.tcl

set_thread_count $::env(THREADS)
read_corners
read_db $::env(IN).odb
set ::clock_tree_built 1
read_modes
set_kit_rc
set_wire_rc -clock -layer $clock_wire_layer

set_dont_use $repair_dont_use
source $::env(LAYOUT_HOOK)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Overflow stops the stage here, before detailed routing.
global_route -congestion_report_file $::env(OUT).congestion.rpt -verbose

estimate_parasitics -global_routing
report_scenes groute

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_scenes groute_repaired
report_spine groute
write_db $::env(GROUTE).odb

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# M1 holds the cells' pins and rails, and M8 and M9 the power mesh alone.
detailed_route -output_drc $::env(OUT).drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

# What the router leaves is repaired by the ECO stage on this database.
set report [open $::env(OUT).drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "route: $violations routing violations left"

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The kit's technology LEF has no antenna rules and no diode cell, so a
# violation here cannot be repaired and stops the stage.
set antenna_violations [check_antennas]
puts "route: $antenna_violations antenna violations"
if {$antenna_violations > 0} {
  error "antenna violations left after detailed routing"
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

write_db  $::env(OUT).odb
write_def $::env(OUT).def

# ----------------------------------------------------------------------------
# Reports on extracted wires
# ----------------------------------------------------------------------------

set_extraction_rules_file $kit_platform/rcx_patterns.rules
extract_parasitics -for_timing
report_scenes route
report_spine route
report_port_registers route
report_clock_skew -setup
report_clock_skew -hold
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -group_path_count 10 -format end -digits 1
report_checks -path_delay min -scenes fast -group_path_count 10 -format end -digits 1
report_checks -path_delay min -scenes shift_fast -group_path_count 10 -format end -digits 1
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
