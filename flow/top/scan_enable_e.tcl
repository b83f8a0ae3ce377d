# ============================================================================
# scan_enable_e.tcl : revision E scan and test trees repaired, routed
# ============================================================================

source flow/common/kit.tcl
source flow/top/settings_e.tcl

set_thread_count $::env(THREADS)
read_kit_liberty slow
read_liberty $::env(BANK_LIB)
read_db $::env(IN).odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_kit_rc

set_dont_use $repair_dont_use
source $::env(LAYOUT_HOOK)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

set_extraction_rules_file $kit_platform/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Trees as shift mode drives them
# ----------------------------------------------------------------------------

# Both modes hold scan_en and test_mode by case analysis, so the repairs after
# stitching see no slew on their trees. Sizing before detailed routing took a
# scan_en inverter from INVx4 to INVx1 in run TE8, and its nine loads saw
# 374 ps against the sign-off's 320 ps. The trees are released and repaired
# on extracted wires, as the stitch stage repairs them on placement.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

extract_parasitics -for_timing
report_check_types -max_slew -max_capacitance -violators

# ----------------------------------------------------------------------------
# Repair, legalization and reroute
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental

detailed_route -output_drc $::env(OUT).drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

set report [open $::env(OUT).drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "scan_enable: $violations routing violations left"
if {$violations > 0} {
  error "routing violations left after the reroute"
}

set antenna_violations [check_antennas]
puts "scan_enable: $antenna_violations antenna violations"
if {$antenna_violations > 0} {
  error "antenna violations left after the reroute"
}

filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks and checkpoint
# ----------------------------------------------------------------------------

extract_parasitics -for_timing
set slew_violations [sta::max_slew_violation_count]
set cap_violations  [sta::max_capacitance_violation_count]
report_check_types -max_slew -max_capacitance -violators
puts "scan_enable: $slew_violations slew and $cap_violations capacitance violations with both trees released"
if {$slew_violations > 0 || $cap_violations > 0} {
  error "slew or capacitance violations left on the released trees"
}

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db  $::env(OUT).odb
write_def $::env(OUT).def
