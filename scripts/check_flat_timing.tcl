# ============================================================================
# check_flat_timing.tcl : setup and hold across the bank hierarchy
# ============================================================================

source flow/common/kit.tcl

set corners    {slow fast}
set failed     {}
set mode       $::env(MODE)
set parasitics $::env(PARASITICS)
set block      $::env(BLOCK)

proc judge {name passed detail} {
  global failed
  puts [format "%-4s  %-18s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    lappend failed $name
  }
}

proc stop {reason} {
  global mode
  puts "check_flat_timing $mode: FAIL ($reason)"
  exit 1
}

proc require {files} {
  foreach file $files {
    if {![file readable $file]} {
      stop "missing file $file"
    }
  }
}

proc worst_paths {delay corner} {
  set ends [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    stop "no $delay path at $corner"
  }
  set worst [lindex $ends 0]
  foreach path_end $ends {
    if {[$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  return $worst
}

proc worst_setup {corner} {
  sta::time_sta_ui [[worst_paths max $corner] slack]
}

proc spef_files {level} {
  global corners
  set files {}
  foreach corner $corners {
    lappend files $::env([string toupper ${level}_SPEF_$corner])
  }
  return $files
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

if {$parasitics ni {extracted estimated}} {
  stop "PARASITICS is $parasitics, not extracted or estimated"
}
require [concat $::env(NETLISTS) $::env(SDC) [spef_files top] [spef_files block]]

puts "check_flat_timing $mode: $::env(TOP) with $block, $parasitics parasitics"
foreach file [concat $::env(NETLISTS) $::env(SDC)] {
  puts "  read $file"
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

define_corners {*}$corners
foreach corner $corners {
  foreach file [kit_liberty_files $corner] {
    read_liberty -corner $corner $file
  }
}
foreach file $::env(NETLISTS) {
  read_verilog $file
}
if {![link_design $::env(TOP)]} {
  stop "$::env(TOP) does not link"
}

set instances [get_cells -quiet -filter "ref_name == $block" *]
if {[llength $instances] == 0} {
  stop "no instance of $block in $::env(TOP)"
}
set cells [llength [get_cells -hierarchical -quiet -filter "is_hierarchical == 0" *]]
set names [lsort -dictionary [lmap instance $instances {get_full_name $instance}]]
puts "  linked $cells leaf cells, [llength $names] instances of $block: $names"

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

# The top's file, read without a name, makes the corner's own set. Each
# bank's file goes into that set by the corner's name. A second read without
# a name would replace the set, and a first read with one would not time.
proc read_parasitics {} {
  global corners names
  foreach corner $corners {
    set index [lsearch $corners $corner]
    set reads [list [list read_spef -corner $corner [lindex [spef_files top] $index]]]
    foreach instance $names {
      lappend reads [list read_spef -name $corner -corner $corner -path $instance [lindex [spef_files block] $index]]
    }
    foreach command $reads {
      with_output_to_variable text $command
      if {[regexp -line {^(Warning|Error).*$} $text message]} {
        stop "[lindex $command end]: $message"
      }
    }
  }
}

# Routed levels have clock trees, so the port budgets count from the mean
# arrival and clocks propagate. Placed levels have none and are timed with
# ideal clocks.
if {$parasitics eq "extracted"} {
  set clock_tree_built 1
}

# The SDC goes first, because a load that it sets after the parasitics is
# timed wrongly until they are read again.
foreach file $::env(SDC) {
  with_output_to_variable text [list read_sdc $file]
  if {[regexp -line {^(Warning|Error).*$} $text message]} {
    stop "$file: $message"
  }
}
set bare_slack [worst_setup slow]
read_parasitics
set wired_slack [worst_setup slow]
judge parasitics_used [expr {$wired_slack != $bare_slack}] \
  [format "worst setup at slow %.1f ps without parasitics, %.1f ps with them" $bare_slack $wired_slack]
foreach corner $corners {
  set index [lsearch $corners $corner]
  puts "  read [lindex [spef_files top] $index] ($corner, top)"
  puts "  read [lindex [spef_files block] $index] ($corner, each instance of $block)"
}

if {$parasitics eq "extracted"} {
  set_propagated_clock [all_clocks]
  puts "  clocks propagated through their trees"
} else {
  puts "  clocks ideal: the placed levels have no clock tree yet"
}

# A driver without parasitics fails only where its net has a load. Unused
# outputs of half adders and unread input ports have none.
foreach corner $corners {
  with_output_to_variable text [list report_parasitic_annotation -name $corner -report_unannotated]
  set lines [split $text "\n"]
  if {![regexp {^Found (\d+) unannotated drivers\.$} [lindex $lines 0] -> listed]} {
    stop "annotation report not understood: [lindex $lines 0]"
  }
  set bare {}
  set unloaded 0
  set partial 0
  set counted 0
  foreach line [lrange $lines 1 end] {
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    if {[regexp {^Found (\d+) partially unannotated drivers\.$} $name -> partial]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      stop "annotation report names $name, which is not in the netlist"
    }
    incr counted
    set loads 0
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
      if {[[$iterator next] is_load]} {
        incr loads
      }
    }
    $iterator finish
    if {$loads} {
      lappend bare $name
    } else {
      incr unloaded
    }
  }
  if {$counted + $partial < $listed} {
    stop "annotation report lists $counted of $listed drivers"
  }
  judge parasitics_$corner [expr {[llength $bare] == 0 && $partial == 0}] \
    "[llength $bare] loaded nets without parasitics, $partial partly annotated,\
    $unloaded unloaded drivers not judged [lrange $bare 0 3]"
}

# ----------------------------------------------------------------------------
# Slack by corner
# ----------------------------------------------------------------------------

set report $::env(REPORT)
set detail [open $report w]
puts $detail "Flat timing of $::env(TOP), mode $mode, $parasitics parasitics"
close $detail

foreach corner $corners {
  foreach {check delay} {setup max hold min} {
    set worst [worst_paths $delay $corner]
    set slack [sta::time_sta_ui [$worst slack]]
    set pins [lreverse [[$worst path] pins]]
    while {[llength $pins] > 1 && [get_property [lindex $pins 1] is_register_clock]} {
      set pins [lrange $pins 1 end]
    }
    judge ${check}_$corner [expr {$slack >= 0.0}] [format "worst %.2f ps, %s -> %s" $slack \
      [get_full_name [lindex $pins 0]] [get_full_name [lindex $pins end]]]
    report_checks -path_delay $delay -scenes $corner -group_path_count 10 -format end -digits 1 >> $report
    report_checks -path_delay $delay -scenes $corner -fields {slew cap fanout} -digits 1 >> $report
  }
}
puts "  paths in $report"

# Clock insertion and skew across the hierarchy: every register of the top and
# of each bank instance on one tree. A report only; the checks above judge.
if {$parasitics eq "extracted"} {
  foreach corner $corners {
    with_output_to_variable text [list report_clock_latency -scenes $corner -include_internal_latency -digits 1]
    set detail [open $report a]
    puts $detail "\nClock latency across the hierarchy, $corner\n$text"
    close $detail
    with_output_to_variable text [list report_clock_skew -setup -scenes $corner -include_internal_latency -digits 1]
    set detail [open $report a]
    puts $detail "\nClock skew across the hierarchy, $corner\n$text"
    close $detail
  }
  puts "  clock latency and skew across the hierarchy in $report"
}

if {[llength $failed]} {
  puts "check_flat_timing $mode: FAIL ([join $failed {, }])"
  exit 1
}
puts "check_flat_timing $mode: PASS"
exit 0
