# ============================================================================
# abstract.tcl : bank LEF abstract and one Liberty view a corner
# ============================================================================

source flow/common/kit.tcl
source flow/bank/settings.tcl

set corner $::env(CORNER)

set_thread_count $::env(THREADS)
read_kit_liberty $corner
read_db $::env(IN).odb

# ----------------------------------------------------------------------------
# Constraints without driving cells or case analysis
# ----------------------------------------------------------------------------

# A driving cell on the clock port would be counted into every arc of the
# view, and scan_en held at 0 would leave scan_out and scan_in without arcs
# for the top's scan paths. The view is written from a copy of the SDC
# without either.
set source [open $::env(SDC)]
set text   [string map [list "\\\n" " "] [read $source]]
close $source

set kept {}
foreach line [split $text "\n"] {
  if {![regexp {^\s*(set_driving_cell|set_case_analysis)\M} $line]} {
    lappend kept $line
  }
}
set copy_name $::env(OUT)_$corner.sdc
set copy [open $copy_name w]
puts $copy [join $kept "\n"]
close $copy

# A routed source brings its extracted parasitics and its clock tree, which
# the port budgets follow. A placed one is timed with ideal clocks.
set routed [file exists $::env(IN).spef]
set ::clock_tree_built $routed
read_sdc $copy_name
set_kit_rc
if {$routed} {
  read_spef $::env(IN).spef
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -library_name ${design_name}_$corner $::env(OUT)_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT).lef
}
