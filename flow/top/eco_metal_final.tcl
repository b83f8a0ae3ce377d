# ============================================================================
# eco_metal_final.tcl : views and timing of the metal-only ECO
# ============================================================================

source flow/common/kit.tcl
source flow/top/settings.tcl
source flow/top/scenes.tcl

set_thread_count $::env(THREADS)
read_corners
foreach file [kit_lef_files] {
  read_lef $file
}
read_lef $::env(BANK_LEF)
read_def $::env(IN).def
set ::clock_tree_built 1
read_modes
set_kit_rc

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Cells and nets that the start held are held again, but for the nets
# that the ECO routed.
set routed [dict create]
set file [open $::env(NETS)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\S+ (\S+)$} $line -> name] && [string index $line 0] ne "#"} {
    dict set routed $name 1
  }
}
close $file
set file [open $::env(HELD)]
set held_cells 0
set held_nets  0
foreach line [split [read $file] "\n"] {
  lassign $line kind name
  if {$kind eq "cell"} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco_metal_final: held cell $name is not in the layout"
    }
    $inst setDoNotTouch 1
    incr held_cells
  } elseif {$kind eq "net" && ![dict exists $routed $name]} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco_metal_final: held net $name is not in the layout"
    }
    $net setDoNotTouch 1
    incr held_nets
  }
}
close $file
puts "eco_metal_final: $held_cells cells and $held_nets nets held again"

# ----------------------------------------------------------------------------
# Wiring and rule checks
# ----------------------------------------------------------------------------

# A net cut back to its pins that keeps a loose end of held wiring ends
# there by design: the held masks keep the branch that led to a pin it lost
# (flow/top/def_prune.py). The dead ends of such nets are counted apart;
# every other fault fails.
set stub_nets [dict create]
set file [open $::env(PRUNED)]
foreach line [split [read $file] "\n"] {
  if {[string trim $line] eq "" || [string index $line 0] eq "#" || [string match "net\t*" $line]} {
    continue
  }
  if {[llength $line] != 6} {
    error "eco_metal_final: line not understood in $::env(PRUNED): $line"
  }
  lassign $line name elements removed held_kept loose_ends whole
  if {$whole eq "yes" && $loose_ends > 0} {
    dict set stub_nets $name 1
  }
}
close $file

with_output_to_variable wiring_text {set wiring_faults [check_wiring -verbose]}
set stub_faults 0
set listed 0
foreach line [split $wiring_text "\n"] {
  if {![regexp {^(\w+) (\S+) (M\d+|V\d+) \(} $line -> kind net]} {
    continue
  }
  incr listed
  if {$kind eq "DeadEnd" && [dict exists $stub_nets $net]} {
    incr stub_faults
  } else {
    puts "eco_metal_final: $line"
  }
}
if {$listed != $wiring_faults} {
  error "eco_metal_final: check_wiring counted $wiring_faults faults and listed $listed"
}
set wiring_faults [expr {$wiring_faults - $stub_faults}]
puts "eco_metal_final: $wiring_faults wiring faults, and $stub_faults dead ends of held wiring kept on\
  [dict size $stub_nets] nets cut back to their pins: [lsort [dict keys $stub_nets]]"

detailed_route -check_only -output_drc $::env(OUT).drc.rpt -verbose 1
set drc [open $::env(OUT).drc.rpt]
set violations [regexp -all -line {^violation type:} [read $drc]]
close $drc
puts "eco_metal_final: $violations routing violations"

set antenna_violations [check_antennas]
puts "eco_metal_final: $antenna_violations antenna violations"
if {$wiring_faults > 0 || $violations > 0 || $antenna_violations > 0} {
  error "eco_metal_final: the spliced layout has wiring faults or violations"
}

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

set final $::env(FINAL)
file mkdir [file dirname $final]
write_db      $final.odb
write_def     $final.def
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $final.v

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

set_extraction_rules_file $kit_platform/rcx_patterns.rules
extract_parasitics -for_timing
report_scenes metal

set report [open $::env(REPORT) w]
puts $report "# Metal-only ECO on [file tail $::env(START)].def, written by flow/top/eco_metal_final.tcl"
foreach name $timing_scenes {
  set scene [sta::find_scene $name]
  puts $report [format "timing: scene %-10s setup WNS %7.1f ps, hold WNS %6.1f ps" $name \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
}
puts $report "checks: $wiring_faults wiring faults, $violations routing violations, $antenna_violations antenna violations"
puts $report "kept: $stub_faults dead ends of held wiring on [lsort [dict keys $stub_nets]], each net whole to its pins"
close $report

# Paths through the spares that the ECO took
set spares {}
set file [open $::env(SPARES)]
foreach line [lrange [split [read $file] "\n"] 2 end] {
  if {[llength $line] > 0} {
    lappend spares [lindex $line 0]
  }
}
close $file
foreach name $spares {
  report_checks -path_delay max -scenes slow -through [get_cells $name] -format end -digits 1
  report_checks -path_delay min -scenes fast -through [get_cells $name] -format end -digits 1
}
report_checks -path_delay max -scenes slow -through [get_cells $spares] -digits 1
report_checks -path_delay min -scenes fast -through [get_cells $spares] -digits 1
report_checks -path_delay max -scenes slow -group_path_count 10 -format end -digits 1
report_checks -path_delay min -scenes fast -group_path_count 10 -format end -digits 1
