# ============================================================================
# eco.tcl : timing repair on the routed top, then final views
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

set_dont_use $repair_dont_use
source $::env(LAYOUT_HOOK)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

set_extraction_rules_file $kit_platform/rcx_patterns.rules
extract_parasitics -for_timing
report_scenes routed

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Only the ends that miss the sign-off margins are touched. Fill goes first
# so that new cells find room, and comes back after the reroute.
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only

# Setup repair alone may swap to SLVT
unset_dont_use $repair_dont_use
set_dont_use $eco_setup_dont_use
repair_timing -setup -setup_margin $eco_setup_margin
unset_dont_use $eco_setup_dont_use
set_dont_use $repair_dont_use

# Port buffers
# Setup repair can rebuild the logic behind an input onto the port's own net
# (rd_ready in run T18), and a port that meets logic fails the electrical
# check, so each input that no longer meets a lone buffer or inverter gets a
# buffer back.
set block [ord::get_db_block]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [regexp {^(BUF|INV)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  insert_buffer -buffer_cell $scan_port_buffer -net [$net getName] \
    -buffer_name port_buffer_$port_buffers -net_name port_buffer_net_$port_buffers
  puts "eco: buffer put back on [$bterm getName]"
  incr port_buffers
}

detailed_placement
global_route -end_incremental

detailed_route -output_drc $::env(OUT).drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

set report [open $::env(OUT).drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "eco: $violations routing violations left"

set antenna_violations [check_antennas]
puts "eco: $antenna_violations antenna violations"
if {$antenna_violations > 0} {
  error "antenna violations left after the reroute"
}

filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Checkpoint and final views
# ----------------------------------------------------------------------------

write_db $::env(OUT).odb

set final $::env(FINAL)
file mkdir [file dirname $final]
write_db      $final.odb
write_def     $final.def
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $final.v

# ----------------------------------------------------------------------------
# Reports on extracted wires
# ----------------------------------------------------------------------------

extract_parasitics -for_timing
report_scenes eco
report_spine eco
report_port_registers eco
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -group_path_count 10 -format end -digits 1
report_checks -path_delay min -scenes fast -group_path_count 10 -format end -digits 1
report_checks -path_delay min -scenes shift_fast -group_path_count 10 -format end -digits 1
