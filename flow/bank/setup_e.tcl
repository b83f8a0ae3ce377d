# ============================================================================
# setup_e.tcl : bank E's setup sizing on the routed bank
# ============================================================================

source flow/common/kit.tcl
source flow/bank/settings_e.tcl
source flow/bank/timing.tcl

set_thread_count $::env(THREADS)
read_corners
read_db $::env(IN).odb
set ::clock_tree_built 1
read_modes
set_kit_rc

# The port budgets are read again once the wires are annotated.
read_spef $::env(IN).spef
read_modes
report_scenes setup_start

set_dont_use $repair_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

set block [ord::get_db_block]

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Sizing on extracted wires
# ----------------------------------------------------------------------------

# The write inputs' paths into the slots and the SRAMs end within a few ps
# of zero, closer than the global routes foretell. Cells are only resized
# here, so no net is added and the tree stays as it is.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

repair_timing -setup -setup_margin $post_route_setup_margin \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
report_scenes setup_sized

# ----------------------------------------------------------------------------
# Legalizing the resized cells
# ----------------------------------------------------------------------------

# Repair may also add a cell where sizing alone leaves a hold end short.
proc changed {inst} {
  global before
  set name [$inst getName]
  return [expr {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]}]
}

set resized {}
foreach inst [$block getInsts] {
  if {[changed $inst]} {
    lappend resized $inst
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $resized} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Incremental routing
# ----------------------------------------------------------------------------

set touched {}
foreach inst [$block getInsts] {
  if {[changed $inst] || [lindex [dict get $before [$inst getName]] 1] ne [$inst getLocation]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend touched $net
      }
    }
  }
}
set touched [lsort -unique $touched]
puts "setup: [llength $resized] cells resized or added, [llength $touched] nets routed again"
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

detailed_route -output_drc $::env(OUT).drc.rpt -top_routing_layer $max_routing_layer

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

write_db      $::env(OUT).odb
write_def     $::env(OUT).def
write_verilog -remove_cells [concat [list $tap_master] $fill_masters] $::env(OUT).v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

report_extracted setup
