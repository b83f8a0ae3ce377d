# ============================================================================
# sdc.tcl : hand-off SDC with its reference pins written out
# ============================================================================

source flow/common/kit.tcl

set corner $::env(CORNER)
set level  $::env(LEVEL)

suppress_message STA 1212
set_thread_count $::env(THREADS)
read_kit_liberty $corner
foreach file $::env(BLOCK_LIBS) {
  read_liberty $file
}
foreach file [concat [kit_lef_files] $::env(BLOCK_LEFS)] {
  read_lef $file
}

# The layout is read from its DEF, as the sign-off reads it. The test case
# has a netlist and no layout.
if {$::env(DEF) ne ""} {
  read_def $::env(DEF)
} else {
  read_verilog $::env(NETLIST)
  link_design $level
}
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
}

# ----------------------------------------------------------------------------
# Constraints as the sign-off reads them
# ----------------------------------------------------------------------------

# Each at_mean_arrival call of the constraints goes through keep_reference,
# which keeps the words that the helper returns at the point of the call. The
# wires are annotated before the constraints are read, because the helper
# picks another pin on unannotated wires.
set source [open $::env(SDC)]
set original [read $source]
close $source

set call {\[at_mean_arrival\s+([A-Za-z_][A-Za-z0-9_]*)\s*\]}
if {![regexp $call $original]} {
  error "$::env(SDC) has no at_mean_arrival call to write out"
}

set references [dict create]
proc keep_reference {clock} {
  global references
  set words [at_mean_arrival $clock]
  if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
    error "at_mean_arrival $clock returned '$words', not a reference pin"
  }
  set name [get_full_name [lindex $words 3]]
  if {[dict exists $references $clock] && [dict get $references $clock] ne $name} {
    error "at_mean_arrival $clock returned [dict get $references $clock] and $name"
  }
  dict set references $clock $name
  return $words
}

set session $::env(WORK).session.sdc
set copy [open $session w]
puts -nonewline $copy [regsub -all $call $original {[keep_reference \1]}]
close $copy

set ::clock_tree_built 1
read_sdc $session

# ----------------------------------------------------------------------------
# Reference pins
# ----------------------------------------------------------------------------

# A name is written in braces, so it must hold no brace or backslash, and it
# must find its own pin again. The copy propagates every clock, as the helper
# does every real one.
foreach clock [all_clocks] {
  if {[$clock is_virtual]} {
    error "virtual clock [get_name $clock] would be propagated in the hand-off copy"
  }
}
dict for {clock name} $references {
  if {[regexp {[{}\\]} $name]} {
    error "reference pin $name of $clock can't be written in braces"
  }
  set found [get_pins -quiet $name]
  if {[llength $found] != 1 || [get_full_name $found] ne $name} {
    error "reference pin $name of $clock finds [llength $found] pins"
  }
  puts [format "handoff sdc %s %s %s %s: %s, mean arrival %.2f ps" $level [file tail $::env(SDC)] $corner $clock \
    $name [mean_clock_arrival $clock]]
}

# ----------------------------------------------------------------------------
# Hand-off copy
# ----------------------------------------------------------------------------

# The banner is written afresh. The helper's source line gives way to the
# clocks' propagation, which the helper sets on a built tree. A source of the
# project's own files would need them in the hand-off too, so it stops the
# copy.
set lines [split $original "\n"]
if {[regexp {^# =+$} [lindex $lines 0]] && [regexp {^# =+$} [lindex $lines 2]]} {
  set lines [lrange $lines 3 end]
}

set root [file normalize .]
set body {}
foreach line $lines {
  if {[regexp {^\s*source\s+(\S+)\s*$} $line -> file]} {
    set file [file normalize $file]
    if {[string first $root/ $file] == 0} {
      error "$::env(SDC) sources the project's own $file"
    }
    set line "# through the register clock pin nearest it at the $corner corner, and\n"
    append line "# the clocks are propagated through the delivered tree\n"
    append line "set_propagated_clock \[all_clocks\]"
  }
  lappend body $line
}
set body [join $body "\n"]

dict for {clock name} $references {
  set words "\[list -clock $clock -reference_pin \[get_pins {$name}\]\]"
  regsub -all "\\\[at_mean_arrival\\s+$clock\\s*\\\]" $body [string map {\\ \\\\ & \\&} $words] body
}
if {[regexp $call $body] || [regexp -line {^\s*source\M} $body]} {
  error "the hand-off copy of $::env(SDC) still needs the helper"
}

set name [file tail $::env(HANDOFF_SDC)]
set rule [string repeat = 76]
set copy [open $::env(HANDOFF_SDC) w]
puts $copy "# $rule"
puts $copy "# $name : hand-off constraints of $level, $corner corner"
puts $copy "# $rule"
puts $copy ""
set wires [expr {$::env(SPEF) eq "" ? "without parasitics" : "with [file tail $::env(SPEF)]"}]
puts $copy "# Generated by flow/handoff/sdc.tcl from $::env(SDC)."
puts $copy "# Each reference pin is the one that at_mean_arrival chose on $level"
puts $copy "# at the $corner corner ($kit_corner_tag($corner)), $wires."
puts -nonewline $copy $body
close $copy
