# ============================================================================
# synth.tcl : gatesyn synthesis of a bank or the top
# ============================================================================

source flow/common/kit.tcl

set top     $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# LVT carries the paths and RVT the rest, so no SLVT cell is placed at
# synthesis. Layout may add SLVT in repair, within the 28% limit.
set kit_vts {LVT RVT}

foreach file [kit_lef_files] {
  read_lef $file
}

foreach file [kit_liberty_files slow] {
  read_liberty $file
}

# A hardened bank is timed by its own view once the bank flow has written one.
foreach {module liberty} $::env(SYNTH_BLOCKS) {
  if {[file exists $liberty]} {
    read_liberty $liberty
  }
}

# Small cells with poor pin access, scan and gating cells, latches, and the
# flops that have no scan twin
set_dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  SDF*
  ICG*
  DFFHQx4*
  DFFLQ*
  DFFASRHQN*
  DHL*
  DLL*
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_rtl -top $top {*}$::env(SYNTH_SOURCES)

foreach {module liberty} $::env(SYNTH_BLOCKS) {
  read_rtl -blackbox $module
}

# Registers keep their names and polarity so that the RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design $top

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Instantiated clock gates stay, also where the enable is constant, and so do
# the kit cells that the RTL names keep_*.
set clock_gates [get_cells -hierarchical *.gate]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}
set kept_cells [get_cells -quiet -hierarchical *.keep_*]
if {[llength $kept_cells] > 0} {
  set_dont_touch $kept_cells
}

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# A functional ECO's synthesis builds the operators as the synthesis of the
# revision under it did (SYNTH_LIKE, that run's choices), where they are the
# same and lead to the same registers, so that the unchanged logic keeps its
# structure and the layout can be proved against the new netlist.
set like_options {}
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
  set like_options [list -like $::env(SYNTH_LIKE)]
}

synthesize -effort high -stages $out_dir/stages {*}$like_options

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

report_results
report_cell_usage
report_estimate -path_count 4
report_checks -path_count 20 -format end
report_checks -path_count 5

write_netlist $out_dir/$top.v

# How each operator was built, for the -like synthesis of a later ECO. It
# does not change the netlist.
report_choices > $out_dir/choices.txt
