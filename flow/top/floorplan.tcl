# ============================================================================
# floorplan.tcl : top die, bank rows, spine, taps and pins
# ============================================================================

source flow/common/kit.tcl
source flow/top/settings.tcl

set_thread_count $::env(THREADS)
read_kit slow
read_lef $::env(BANK_LEF)
read_liberty $::env(BANK_LIB)
read_verilog $::env(NETLIST)
link_design $design_name
read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

# ----------------------------------------------------------------------------
# Banks and the top's own cells
# ----------------------------------------------------------------------------

set banks     {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $bank_master} {
    if {![regexp {^u_bank([0-9]+)$} [$inst getName] -> index]} {
      error "bank instance [$inst getName] has no index"
    }
    dict set banks $index $inst
  } else {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
if {[dict size $banks] != 8} {
  error "expected eight $bank_master instances, found [dict size $banks]"
}

set bank_master_db [[dict get $banks 0] getMaster]
set bank_width     [microns [$bank_master_db getWidth]]
set bank_height    [microns [$bank_master_db getHeight]]

foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site_name]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Margins and channels are whole sites and rows, so every bank and the spine
# rows stay on the placement grid.
set margin_x  [expr {ceil($die_margin / $site_width) * $site_width}]
set margin_y  [expr {ceil($die_margin / $row_height) * $row_height}]
set channel   [expr {floor($bank_channel / $site_width) * $site_width}]
set pitch_x   [expr {$bank_width + $channel}]

set core_width   [expr {4 * $bank_width + 3 * $channel}]
set spine_area   [expr {$cell_area * $growth_factor / $spine_density}]
set spine_rows   [expr {2 * int(ceil($spine_area / $core_width / (2 * $row_height)))}]
set halo_rows    [expr {int(ceil($spine_halo / $row_height))}]
set spine_height [expr {($spine_rows + 2 * $halo_rows) * $row_height}]

set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {2 * $bank_height + $spine_height + 2 * $margin_y}]

set spine_low  [expr {$margin_y + $bank_height}]
set spine_high [expr {$spine_low + $spine_height}]
set rows_low   [expr {$spine_low + $halo_rows * $row_height}]
set rows_high  [expr {$spine_high - $halo_rows * $row_height}]

puts [format "floorplan: top cell area %.1f um2, spine %d rows, %.3f um high" $cell_area $spine_rows $spine_height]
puts [format "floorplan: bank %.3f x %.3f um, channel %.3f um" $bank_width $bank_height $channel]
puts [format "floorplan: die %.3f x %.3f um" $die_width $die_height]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
make_kit_tracks

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------

# Bank pins lie on the bank's own M5 tracks (spine edge) and M4 tracks (side
# edges), which start from its corner as the top's start from the die's.
# Each bank is moved to the nearest place inside the core where they fall on
# the top's tracks, a mirrored bank by its top edge. Off track, the router
# finds no access to any bank pin.
proc track_pattern {layer_name axis} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  if {$axis eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  return [list $origin $step]
}

# Nearest place on the grid at which the span from value to value + size
# stays within low and high
proc snap {value residue step size low high} {
  set snapped [expr {$value + ($residue - $value) % $step}]
  if {$snapped - $value > $step / 2 || $snapped + $size > $high} {
    set snapped [expr {$snapped - $step}]
  }
  if {$snapped < $low} {
    set snapped [expr {$snapped + $step}]
  }
  return $snapped
}

lassign [track_pattern M5 x] x_origin x_step
lassign [track_pattern M4 y] y_origin y_step
set bank_height_dbu [$bank_master_db getHeight]
set bank_width_dbu  [$bank_master_db getWidth]
set core_box [$block getCoreArea]

# South row u_bank0 to u_bank3 and north row u_bank4 to u_bank7, each from
# west to east. The north row is mirrored about the x axis, so every bank's
# spine-side edge faces the spine.
dict for {index inst} $banks {
  set column [expr {$index % 4}]
  set x [snap [expr {round(($margin_x + $column * $pitch_x) * $dbu)}] 0 $x_step \
    $bank_width_dbu [$core_box xMin] [$core_box xMax]]
  if {$index < 4} {
    set y [snap [expr {round($margin_y * $dbu)}] 0 $y_step \
      $bank_height_dbu [$core_box yMin] [$core_box yMax]]
    set orient R0
  } else {
    set y [snap [expr {round($spine_high * $dbu)}] [expr {2 * $y_origin - $bank_height_dbu}] $y_step \
      $bank_height_dbu [$core_box yMin] [$core_box yMax]]
    set orient MX
  }
  place_macro -macro_name [$inst getName] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "bank %s: %s at %.3f %.3f" [$inst getName] $orient [microns [$box xMin]] [microns [$box yMin]]]
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

# The top's cells live in the spine alone. Rows under the banks, in the
# channels and in the spine's halo are removed.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box yMin]] < $rows_low - 0.001 || [microns [$box yMax]] > $rows_high + 0.001} {
    odb::dbRow_destroy $row
  }
}
puts "floorplan: [llength [$block getRows]] spine rows"

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary $names]
}

# Span in y of the bank row that holds an instance
proc row_span {inst} {
  set box [$inst getBBox]
  return [list [microns [$box yMin]] [microns [$box yMax]]]
}

proc bit_names {bus first count} {
  set names {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

# The clock enters at the centre of the south edge, below the spine's trunk.
place_pin -pin_name core_clk -layer $pin_layer_vertical \
  -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary

# Each bank's column leaves level with that bank's row, PCS data on the west
# edge and read data on the east edge.
dict for {index inst} $banks {
  lassign [row_span $inst] low high
  set_io_pin_constraint -pin_names [bit_names pcs_data [expr {64 * $index}] 64] -region left:$low-$high
  set_io_pin_constraint -pin_names [bit_names rd_data [expr {64 * $index}] 64] -region right:$low-$high
}

# Markers and reader handshake meet the top's own logic at the spine's ends.
set_io_pin_constraint -pin_names [port_names $beat_markers] -region left:$spine_low-$spine_high
set_io_pin_constraint -pin_names [port_names $reader_controls] -region right:$spine_low-$spine_high

# Transmit side and test pins keep to the middle third of their edges, above
# and below the ACK/NAK, credit and ring logic.
set middle_low  [expr {$die_width / 3}]
set middle_high [expr {2 * $die_width / 3}]
set_io_pin_constraint -pin_names [port_names $north_pins] -region top:$middle_low-$middle_high
set_io_pin_constraint -pin_names [port_names $south_pins] -region bottom:$middle_low-$middle_high

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# ----------------------------------------------------------------------------
# Routing layers and checkpoint
# ----------------------------------------------------------------------------

# M1 holds the cells' pins and rails only.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

report_design_area
write_db  $::env(OUT).odb
write_def $::env(OUT).def
