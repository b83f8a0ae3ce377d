# ============================================================================
# eco_metal_route.tcl : route the ECO's nets with all other wires held
# ============================================================================

source flow/common/kit.tcl
source flow/top/settings.tcl

set_thread_count $::env(THREADS)
foreach file [kit_lef_files] {
  read_lef $file
}
read_lef $::env(BANK_LEF)
read_def $::env(IN).def

set block [ord::get_db_block]

set changed [dict create]
set file [open $::env(NETS)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^(new|lost|tie|gained) (\S+)$} $line -> kind name]} {
    dict set changed $name $kind
  } elseif {[string trim $line] ne "" && [string index $line 0] ne "#"} {
    error "eco_metal_route: line not understood in $::env(NETS): $line"
  }
}
close $file

# A net cut back to the pins it keeps, whose wiring still joins them all,
# needs no routing: it is held with the others, as it is.
set complete {}
set file [open $::env(PRUNED)]
foreach line [split [read $file] "\n"] {
  if {[string trim $line] eq "" || [string index $line 0] eq "#" || [string match "net\t*" $line]} {
    continue
  }
  if {[llength $line] != 6} {
    error "eco_metal_route: line not understood in $::env(PRUNED): $line"
  }
  lassign $line name elements removed held_kept stubs whole
  if {![dict exists $changed $name]} {
    error "eco_metal_route: pruned net $name is not among the changed nets"
  }
  if {$whole eq "yes"} {
    dict unset changed $name
    lappend complete $name
  }
}
close $file
puts "eco_metal_route: [llength $complete] nets cut back to their pins and held whole: [lsort $complete]"

# ----------------------------------------------------------------------------
# Every other net held as special wiring
# ----------------------------------------------------------------------------

# The router moves neighbours of the nets it routes, even under dont_touch,
# and leaves special nets alone. Each other net therefore becomes special,
# with its wires and vias copied shape by shape into special wiring that the
# router sees as obstacles. This session is a scratch copy: only the changed
# nets' wiring is taken from it.
set held_nets   0
set held_shapes 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        if {[$shape getTechVia] ne "NULL"} {
          odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getVia] $x $y NONE
        }
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held_nets
}
puts "eco_metal_route: $held_nets nets held as $held_shapes special shapes"

dict for {name kind} $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_metal_route: no net $name in $::env(IN).def"
  }
  puts "eco_metal_route: $kind net $name, [llength [$net getITerms]] pins, [expr {[$net getWire] eq "NULL" ? "no wires" : "wires kept"}]"
}

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

# The changed nets keep to the layers given, below the held masks. The
# design's layer range stays as it is, since the router routes anew any net
# with wire above the top layer, and nets that only gained a pin keep their
# wires on M6.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_net_routing -layers $::env(LAYERS) [dict keys $changed]

global_route -congestion_report_file $::env(OUT).congestion.rpt -verbose

detailed_route -output_drc $::env(OUT).drc.rpt -no_timing -bridge_antennas -verbose 1

set drc [open $::env(OUT).drc.rpt]
set drc_text [read $drc]
close $drc
set violations [regexp -all -line {^violation type:} $drc_text]
puts "eco_metal_route: $violations routing violations left"

set antenna_violations [check_antennas]
puts "eco_metal_route: $antenna_violations antenna violations"

write_def $::env(OUT).def

# The nets that the violations name, for a wider layer range to be judged
# against the congestion report
if {$violations > 0 || $antenna_violations > 0} {
  foreach line [lsort -unique [regexp -all -inline -line {^\s*srcs:.*$} $drc_text]] {
    puts "eco_metal_route: [string trim $line]"
  }
  error "eco_metal_route: the changed nets do not route clean on $::env(LAYERS)"
}
