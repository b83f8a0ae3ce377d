# ============================================================================
# spares.tcl : spare cells on revision C's routed top
# ============================================================================

source flow/common/kit.tcl
source flow/top/settings.tcl
source flow/top/scenes.tcl
source flow/top/spare_settings.tcl

set_thread_count $::env(THREADS)
read_corners
read_db $::env(IN).odb
set ::clock_tree_built 1
read_modes
set_kit_rc

set_dont_use $repair_dont_use
source $::env(LAYOUT_HOOK)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# A table of one row a line, whose first row names its columns, as a list
# of dicts
proc table_rows {table} {
  set lines {}
  foreach line [split $table "\n"] {
    if {[string trim $line] ne ""} {
      lappend lines $line
    }
  }
  set header [lindex $lines 0]
  set rows {}
  foreach line [lrange $lines 1 end] {
    if {[llength $line] != [llength $header]} {
      error "spares: row '[string trim $line]' does not have the [llength $header] columns $header"
    }
    set entry [dict create]
    foreach column $header value $line {
      dict set entry $column $value
    }
    lappend rows $entry
  }
  return $rows
}

set mixes [dict create]
foreach row [table_rows $spare_mixes] {
  dict for {column value} $row {
    if {$column ne "type"} {
      dict set mixes $column [dict get $row type] $value
    }
  }
}
dict for {mix counts} $mixes {
  foreach type [dict keys $counts] {
    if {![dict exists $spare_masters $type]} {
      error "spares: mix $mix names type $type, which has no master"
    }
  }
}

set need [dict create]
set file [open $::env(SPARE_NEED)]
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 2 || ![string is integer [lindex $line 1]]} {
    error "spares: line not understood in $::env(SPARE_NEED): $line"
  }
  dict set need [string tolower [lindex $line 0]] [lindex $line 1]
}
close $file
if {[dict size $need] == 0} {
  error "spares: $::env(SPARE_NEED) names no gate"
}
puts "spares: need of $spare_need_cluster read from $::env(SPARE_NEED): $need"

# ----------------------------------------------------------------------------
# Start: fill removed, every cell locked
# ----------------------------------------------------------------------------

remove_fillers

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

set start  [dict create]
set locked {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [cell_state $inst]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "spares: [dict size $start] cells without fill, [llength $locked] of them locked for the legalizer"

# Every start cell keeps its master, place and orientation.
proc check_start {stage} {
  global block start
  set changed 0
  dict for {name state} $start {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts "spares: $name is gone ($stage)"
      incr changed
    } elseif {[cell_state $inst] ne $state} {
      puts "spares: $name was $state, is [cell_state $inst] ($stage)"
      incr changed
    }
  }
  if {$changed > 0} {
    error "spares: $changed cells of revision C changed master, place or orientation ($stage)"
  }
  puts "spares: all [dict size $start] cells of revision C keep master, place and orientation ($stage)"
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Cluster centres
# ----------------------------------------------------------------------------

proc cells_centre {patterns} {
  global block
  set x 0.0
  set y 0.0
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "spares: no cell matches $patterns"
  }
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}] $count]
}

proc fence_group {x y} {
  global block
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return $group
      }
    }
  }
  return NULL
}

set clusters [table_rows $spare_clusters]
foreach cluster $clusters {
  set place [dict get $cluster place]
  if {[llength $place] == 2 && [string is double [lindex $place 0]] && [string is double [lindex $place 1]]} {
    set x [expr {round([lindex $place 0] * $dbu)}]
    set y [expr {round([lindex $place 1] * $dbu)}]
    set source "point"
  } else {
    lassign [cells_centre $place] x y count
    set source "centre of $count cells"
  }
  dict set centres [dict get $cluster name] [list $x $y]
  puts [format "spares: cluster %-14s %-8s at %7.2f %7.2f um, %s" [dict get $cluster name] [dict get $cluster mix] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $source]
}

# ----------------------------------------------------------------------------
# Spares and ties, placed at their centres and legalized into free sites
# ----------------------------------------------------------------------------

proc input_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# Flops take only D from a tie; their clock and scan pins join the tree and
# a chain.
proc tied_pins {master} {
  if {[$master findMTerm SI] ne "NULL"} {
    return {D}
  }
  return [input_pins $master]
}

proc place_at {inst x y group} {
  $inst setOrient R0
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
  if {$group ne "NULL"} {
    $group addInst $inst
  }
}

set spares [dict create]
set ties   [dict create]
set tie_master [$db findMaster $spare_tie]
foreach cluster $clusters {
  set name [dict get $cluster name]
  set mix  [dict get $cluster mix]
  if {![dict exists $mixes $mix]} {
    error "spares: cluster $name takes mix $mix, which the mixes lack"
  }
  lassign [dict get $centres $name] x y
  set group [fence_group $x $y]
  set index 0
  set pins  0
  dict for {type count} [dict get $mixes $mix] {
    set master [$db findMaster [dict get $spare_masters $type]]
    if {$master eq "NULL"} {
      error "spares: no master [dict get $spare_masters $type]"
    }
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $master spare_${name}_$index]
      place_at $inst $x $y $group
      dict lappend spares $name [list $type $inst]
      incr pins [llength [tied_pins $master]]
      incr index
    }
  }
  set tie_count [expr {($pins + $spare_tie_fanout - 1) / $spare_tie_fanout}]
  for {set index 0} {$index < $tie_count} {incr index} {
    set inst [odb::dbInst_create $block $tie_master spare_tie_${name}_$index]
    place_at $inst $x $y $group
    dict lappend ties $name $inst
  }
  puts "spares: cluster $name, [llength [dict get $spares $name]] spares with $pins tied pins on $tie_count ties\
    [expr {$group eq "NULL" ? "" : "in group [$group getName]"}]"
}

# Revision D's need against the credit cluster
set short {}
dict for {type count} $need {
  if {![dict exists $spare_masters $type]} {
    error "spares: the need names type $type, which has no master"
  }
  set held 0
  foreach entry [dict get $spares $spare_need_cluster] {
    if {[lindex $entry 0] eq $type} {
      incr held
    }
  }
  if {$held < $count} {
    lappend short "$type $held of $count"
  }
}
if {[llength $short] > 0} {
  error "spares: cluster $spare_need_cluster is short of the need: [join $short {, }]"
}
puts "spares: cluster $spare_need_cluster holds the need ([dict size $need] types)"

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_start legalized

foreach cluster [dict keys $spares] {
  lassign [dict get $centres $cluster] x y
  set farthest 0
  foreach inst [concat [lmap entry [dict get $spares $cluster] {lindex $entry 1}] [dict get $ties $cluster]] {
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    set farthest [expr {max($farthest, $distance)}]
  }
  puts [format "spares: cluster %s within %.2f um of its centre" $cluster [expr {$farthest / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Ties
# ----------------------------------------------------------------------------

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each tied pin takes the nearest tie of its cluster that has room.
set new_nets {}
dict for {cluster tie_list} $ties {
  set room [dict create]
  set index 0
  foreach tie $tie_list {
    set net [odb::dbNet_create $block spare_tie_net_${cluster}_$index]
    [$tie findITerm L] connect $net
    dict set room [$tie getName] $spare_tie_fanout
    lappend new_nets $net
    incr index
  }
  foreach entry [dict get $spares $cluster] {
    set inst [lindex $entry 1]
    lassign [centre $inst] x y
    foreach pin [tied_pins [$inst getMaster]] {
      set best ""
      set best_distance -1
      foreach tie $tie_list {
        if {[dict get $room [$tie getName]] == 0} {
          continue
        }
        lassign [centre $tie] tie_x tie_y
        set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $tie
          set best_distance $distance
        }
      }
      [$inst findITerm $pin] connect [[$best findITerm L] getNet]
      dict incr room [$best getName] -1
    }
  }
}

# ----------------------------------------------------------------------------
# Scan chains and clock leaves of the top
# ----------------------------------------------------------------------------

proc is_scan_flop {inst} {
  return [expr {![[$inst getMaster] isBlock] && [[$inst getMaster] findMTerm SI] ne "NULL"}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
}

# The clock port above a clock net, and whether a clock gate lies between
proc clock_source {net} {
  global clock_sources
  set name [$net getName]
  if {[info exists clock_sources($name)]} {
    return $clock_sources($name)
  }
  foreach bterm [$net getBTerms] {
    set clock_sources($name) [list [$bterm getName] 0]
    return $clock_sources($name)
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    error "spares: clock net $name has no driver"
  }
  set inst [$driver getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lassign [clock_source [[$inst findITerm CLK] getNet]] root
    set clock_sources($name) [list $root 1]
  } elseif {[set input [single_input $inst]] ne "NULL"} {
    set clock_sources($name) [clock_source [$input getNet]]
  } else {
    error "spares: clock net $name is driven by [$inst getName]"
  }
  return $clock_sources($name)
}

# Where a scan input comes from, through buffers and inverters: a flop's QN,
# a port, or something else
proc scan_source {net} {
  foreach bterm [$net getBTerms] {
    return [list port [$bterm getName]]
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return [list other [$net getName]]
  }
  set inst [$driver getInst]
  if {[is_scan_flop $inst]} {
    return [list flop $inst]
  }
  if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && [set input [single_input $inst]] ne "NULL"} {
    return [scan_source [$input getNet]]
  }
  return [list other [$inst getName]]
}

# Chains from the scan inputs of the top, followed through the top's flops
proc trace_chains {} {
  global block
  set next  [dict create]
  set heads {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [scan_source $net] kind source
    if {$kind eq "flop"} {
      dict set next [$source getName] $inst
    } elseif {$kind eq "port" && [string match scan_in* $source]} {
      lappend heads [list $source $inst]
    }
  }
  set chains [dict create]
  foreach head $heads {
    lassign $head port inst
    set order {}
    while {1} {
      lappend order $inst
      if {![dict exists $next [$inst getName]]} {
        break
      }
      set inst [dict get $next [$inst getName]]
    }
    dict set chains $port $order
  }
  return $chains
}

set spare_flops [dict create]
set chains [trace_chains]
set chain_of  [dict create]
set core_chains [dict create]
dict for {port order} $chains {
  set clock [lindex [clock_source [[[lindex $order 0] findITerm CLK] getNet]] 0]
  puts "spares: chain $port, $clock, [llength $order] flops"
  if {$clock ne "core_clk"} {
    continue
  }
  dict set core_chains $port [llength $order]
  foreach inst $order {
    dict set chain_of [$inst getName] $port
  }
}

# Flops that a spare flop may go beside: in a core chain, on a leaf of
# core_clk that a clock buffer drives with no clock gate above it, and not a
# synchronizer's stage, whose first stage must feed its second alone
set candidates {}
foreach name [dict keys $chain_of] {
  set inst [$block findInst $name]
  set leaf [[$inst findITerm CLK] getNet]
  lassign [clock_source $leaf] root gated
  set driver [[net_driver $leaf] getInst]
  if {$gated || $root ne "core_clk" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  if {[regexp {\.stage[0-9]+(\$|$)} $name]} {
    continue
  }
  lappend candidates $inst
}
puts "spares: [llength $candidates] of [dict size $chain_of] core chain flops are on ungated leaves"

# Scan enable branches with room for one more flop. Both modes hold scan_en
# by case analysis, which hides the branches' slew from the timer, so it is
# released for the estimate.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
set enable_slew [dict create]
foreach flop $candidates {
  set net [[$flop findITerm SE] getNet]
  if {[dict exists $enable_slew [$net getName]]} {
    continue
  }
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins [$iterm getName]]
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
  }
  dict set enable_slew [$net getName] $worst
}
set_case_analysis 0 [get_ports scan_en]
set full {}
dict for {name slew} $enable_slew {
  if {$slew >= $spare_enable_slew} {
    lappend full [format "%s %.1f ps" $name $slew]
  }
}
puts "spares: [llength $full] of [dict size $enable_slew] scan enable branches have no room: [join $full {, }]"

# ----------------------------------------------------------------------------
# Spare flops: clock leaf, scan enable and a place in the chain
# ----------------------------------------------------------------------------

# The spare takes the SI source of the nearest candidate flop, on that flop's
# own leaf so that the link between them has no skew, and the flop's SI
# takes the spare's QN.
set touched_nets [dict create]
set stitched {}
dict for {cluster entries} $spares {
  foreach entry $entries {
    lassign $entry type inst
    if {![is_scan_flop $inst]} {
      continue
    }
    lassign [centre $inst] x y
    set best ""
    set best_distance -1
    foreach flop $candidates {
      set port [dict get $chain_of [$flop getName]]
      if {[dict get $core_chains $port] + 1 >= $scan_chain_limit} {
        continue
      }
      if {[dict get $enable_slew [[[$flop findITerm SE] getNet] getName]] >= $spare_enable_slew} {
        continue
      }
      lassign [centre $flop] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $flop
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "spares: no chain has room for [$inst getName]"
    }
    set port     [dict get $chain_of [$best getName]]
    set source   [[$best findITerm SI] getNet]
    set leaf     [[$best findITerm CLK] getNet]
    set enable   [[$best findITerm SE] getNet]
    set link     [odb::dbNet_create $block spare_scan_net_[$inst getName]]

    # Cells and nets that revision C holds are let go for the edit alone.
    set held {}
    foreach object [list $best $source $leaf $enable] {
      if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend held $object
      }
    }
    [$best findITerm SI] disconnect
    [$inst findITerm SI] connect $source
    [$inst findITerm QN] connect $link
    [$best findITerm SI] connect $link
    [$inst findITerm CLK] connect $leaf
    [$inst findITerm SE] connect $enable
    foreach object $held {
      $object setDoNotTouch 1
    }
    lappend new_nets $link
    foreach net [list $source $leaf $enable] {
      dict set touched_nets [$net getName] $net
    }
    dict incr core_chains $port
    dict set spare_flops [$inst getName] 1
    set line [format "spare flop %s ahead of %s in chain %s (%.2f um away), clock leaf %s, scan enable %s (%.1f ps before)" \
      [$inst getName] [$best getName] $port [expr {$best_distance / double($dbu)}] [$leaf getName] [$enable getName] \
      [dict get $enable_slew [$enable getName]]]
    lappend stitched $line
    puts "spares: $line"
  }
}

set chains_after [trace_chains]
set longest 0
dict for {port order} $chains_after {
  if {[dict exists $core_chains $port]} {
    if {[llength $order] != [dict get $core_chains $port]} {
      error "spares: chain $port traces [llength $order] flops after stitching, [dict get $core_chains $port] expected"
    }
    set longest [expr {max($longest, [llength $order])}]
    if {[llength $order] >= $scan_chain_limit} {
      error "spares: chain $port holds [llength $order] flops, not under $scan_chain_limit"
    }
  }
}
puts "spares: [dict size $core_chains] core chains, the longest [set longest] flops, under $scan_chain_limit"

# Spare gates and ties are kept from later repairs. Spare flops stay free,
# since a held flop stops the clock tree builder.
foreach entry [dict values $spares] {
  foreach spare $entry {
    [lindex $spare 1] setDoNotTouch [expr {![is_scan_flop [lindex $spare 1]]}]
  }
}
foreach tie_list [dict values $ties] {
  foreach tie $tie_list {
    $tie setDoNotTouch 1
  }
}

# ----------------------------------------------------------------------------
# Routing of the new and changed nets
# ----------------------------------------------------------------------------

# Nets that gained a pin lose their wires and are routed again, the new
# ones for the first time.
dict for {name net} $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "spares: [llength $new_nets] new nets, [dict size $touched_nets] nets routed again"
global_connect

global_route -end_incremental

detailed_route -output_drc $::env(OUT).drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

set drc [open $::env(OUT).drc.rpt]
set violations [regexp -all -line {^violation type:} [read $drc]]
close $drc
puts "spares: $violations routing violations left"
if {$violations > 0} {
  error "routing violations left after the reroute"
}

set antenna_violations [check_antennas]
puts "spares: $antenna_violations antenna violations"
if {$antenna_violations > 0} {
  error "antenna violations left after the reroute"
}

filler_placement $fill_cells
global_connect
check_placement -verbose
check_start final

# ----------------------------------------------------------------------------
# Checkpoint, final views and inventory
# ----------------------------------------------------------------------------

write_db $::env(OUT).odb

set final $::env(FINAL)
file mkdir [file dirname $final]
write_db      $final.odb
write_def     $final.def
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $final.v

set inventory [open $::env(INVENTORY) w]
puts $inventory "# Spare cells and ties of [file tail $final].odb, written by flow/top/spares.tcl."
puts $inventory "# Place is the centre of the cell in um."
puts $inventory [join {master instance x_um y_um cluster} "\t"]
foreach cluster [dict keys $spares] {
  foreach inst [concat [lmap entry [dict get $spares $cluster] {lindex $entry 1}] [dict get $ties $cluster]] {
    lassign [centre $inst] x y
    puts $inventory [join [list [[$inst getMaster] getName] [$inst getName] [format %.3f [expr {$x / double($dbu)}]] \
      [format %.3f [expr {$y / double($dbu)}]] $cluster] "\t"]
  }
}
close $inventory

# ----------------------------------------------------------------------------
# Reports on extracted wires
# ----------------------------------------------------------------------------

set_extraction_rules_file $kit_platform/rcx_patterns.rules
extract_parasitics -for_timing
report_scenes spares

# Cells of revision C, taps and banks aside
set logic_cells 0
dict for {name state} $start {
  set master [$db findMaster [lindex $state 0]]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    incr logic_cells
  }
}
set spare_count [llength [concat {*}[dict values $spares]]]
set tie_count   [llength [concat {*}[dict values $ties]]]
set report [open $::env(REPORT) w]
puts $report "# Spare stage on [file tail $::env(IN)].odb, written by flow/top/spares.tcl"
puts $report [format "spares: %d spares and %d ties in %d clusters, against %d cells of revision C without fill, taps and banks (%.2f%%)" \
  $spare_count $tie_count [dict size $spares] $logic_cells [expr {100.0 * $spare_count / $logic_cells}]]
foreach name $timing_scenes {
  set scene [sta::find_scene $name]
  puts $report [format "spares: scene %-10s setup WNS %7.1f ps, hold WNS %6.1f ps" $name \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
}
foreach line $stitched {
  puts $report "spares: $line"
}
puts $report "spares: longest core chain $longest flops; $violations routing violations, $antenna_violations antenna violations"
close $report

foreach name [dict keys $spare_flops] {
  report_checks -path_delay min -scenes shift_fast -through [get_pins $name/QN] -format end -digits 1
  report_checks -path_delay min -scenes shift_fast -to [get_pins $name/SI] -format end -digits 1
}
report_checks -path_delay max -scenes slow -group_path_count 10 -format end -digits 1
report_checks -path_delay min -scenes fast -group_path_count 10 -format end -digits 1
report_checks -path_delay min -scenes shift_fast -group_path_count 10 -format end -digits 1
