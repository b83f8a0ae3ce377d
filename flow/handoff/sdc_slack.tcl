# ============================================================================
# sdc_slack.tcl : worst setup and hold slack of the port paths
# ============================================================================

source flow/common/kit.tcl

set corner $::env(CORNER)

read_kit_liberty $corner
foreach file $::env(BLOCK_LIBS) {
  read_liberty $file
}

# A DEF is read as the sign-off reads the layout, a netlist as an integrator
# would, and the LEF views are read only where the tool keeps a database.
if {[info commands ::ord::get_db] ne ""} {
  foreach file [concat [kit_lef_files] $::env(BLOCK_LEFS)] {
    read_lef $file
  }
}
if {$::env(DEF) ne ""} {
  read_def $::env(DEF)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(LEVEL)
}
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# A hand-off SDC must read on its own, so in a plain session the SDC can
# source no file at all. With the helper, the tree counts as built, as in the
# sign-off.
if {$::env(PLAIN)} {
  proc source {args} {
    error "sources [lindex $args end]"
  }
  set reading "on its own"
} else {
  set ::clock_tree_built 1
  set reading "with the helper"
}

if {[catch {read_sdc $::env(SDC)} message]} {
  puts "sdc_slack: FAIL ($::env(SDC) does not read $reading: $message)"
  exit 1
}

# A load set by the SDC reaches the annotated nets only once the SPEF is read
# again.
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
}

# ----------------------------------------------------------------------------
# Slack of the port paths
# ----------------------------------------------------------------------------

# Worst setup and hold slack, in ps, of the paths from the inputs at each
# endpoint that they reach, and of the paths to each output. A side without a
# path is "none". The clocks' own ports start no data path.
proc worst_slacks {key ports} {
  set worst [dict create]
  foreach path_end [find_timing_paths $key $ports -path_delay min_max -group_path_count 1000000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin   [get_full_name [[$path_end path] pin]]
    set side  [$path_end min_max]
    set slack [sta::time_sta_ui [$path_end slack]]
    if {![dict exists $worst $pin $side] || $slack < [dict get $worst $pin $side]} {
      dict set worst $pin $side $slack
    }
  }
  return $worst
}

set lines {}
foreach {kind key ports} [list from -from [all_inputs -no_clocks] to -to [all_outputs]] {
  dict for {pin sides} [worst_slacks $key $ports] {
    set values {}
    foreach side {max min} {
      if {[dict exists $sides $side]} {
        lappend values [format %.4f [dict get $sides $side]]
      } else {
        lappend values none
      }
    }
    lappend lines [format "%-4s %-48s %12s %12s" $kind $pin {*}$values]
  }
}
if {[llength $lines] == 0} {
  puts "sdc_slack: FAIL (no port path in $::env(LEVEL))"
  exit 1
}

set report [open $::env(SLACK) w]
puts $report "# $::env(LEVEL) $corner [file tail $::env(SDC)]: paths from the inputs by endpoint and to the outputs,"
puts $report "# worst setup and hold slack (ps)"
puts $report [join [lsort $lines] "\n"]
close $report
puts "sdc_slack: [llength $lines] endpoints of port paths of $::env(LEVEL) at $corner written to $::env(SLACK)"
exit 0
