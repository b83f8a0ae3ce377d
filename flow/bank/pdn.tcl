# ============================================================================
# pdn.tcl : bank power grid on M1 to M5, then pins
# ============================================================================

source flow/common/kit.tcl
source flow/bank/settings.tcl

set_thread_count $::env(THREADS)
read_db $::env(IN).odb

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------

# The M5 straps are the bank's supply pins, which the top joins from above.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The core straps run on over each SRAM and drop onto its M4 supply pins.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
  -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_connect -grid sram -layers [list M4 $strap_layer]

pdngen

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Pins go in after the grid. The north pins share M5 with the supply straps,
# which the top's grid lands on, so a pin on or beside a strap shorts there.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set width  [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary $names]
}

# Spans in x, in um, of the supply wires on a vertical layer, widened by the
# wide-wire spacing
proc strap_spans {block layer_name clearance} {
  set dbu   [$block getDefUnits]
  set spans {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        lappend spans [list [expr {[$box xMin] / double($dbu) - $clearance}] \
                            [expr {[$box xMax] / double($dbu) + $clearance}]]
      }
    }
  }
  return [lsort -real -index 0 -unique $spans]
}

set straps [strap_spans $block $pin_layer_horizontal_edge $strap_spacing]
if {[llength $straps] == 0} {
  error "no supply straps on $pin_layer_horizontal_edge"
}

# The clock pin takes the middle of the strap gap nearest the spine edge's
# centre, where the top's trunk taps it.
set centre    [expr {$width / 2}]
set clock_x   $centre
set best      $width
set previous  0.0
foreach span [concat $straps [list [list $width $width]]] {
  lassign $span low high
  if {$low > $previous} {
    set middle [expr {($previous + $low) / 2}]
    if {abs($middle - $centre) < $best} {
      set best    [expr {abs($middle - $centre)}]
      set clock_x $middle
    }
  }
  set previous [expr {max($previous, $high)}]
}
place_pin -pin_name core_clk -layer $pin_layer_horizontal_edge -location [list $clock_x $height] \
  -force_to_die_boundary

# Column pins stay north of the SRAM keep-outs.
set column_floor 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set column_floor [expr {max($column_floor, [[$inst getBBox] yMax] / double($dbu) + $sram_halo)}]
  }
}
set west_names   [port_names $west_pins]
set east_names   [port_names $east_pins]
set north_names  [port_names [lrange $north_pins 1 end]]

set_io_pin_constraint -pin_names $west_names -region left:$column_floor-$height
set_io_pin_constraint -pin_names $east_names -region right:$column_floor-$height
set_io_pin_constraint -pin_names $north_names -region top:*

# The columns keep bit order on the strap-free side edges. The straps cut the
# north edge into gaps of about 20 places, too short for lcrc_term as a group.
foreach bus {pcs_column rd_column} {
  set_io_pin_constraint -pin_names [port_names [list $bus*]] -group -order
}

# The straps stop a row short of the north edge, so the pin placer no longer
# sees them there: their columns are excluded from the north edge by hand.
set strap_columns {}
foreach span $straps {
  lappend strap_columns -exclude [format "top:%.3f-%.3f" [lindex $span 0] [lindex $span 1]]
}

place_pins -hor_layers $pin_layer_vertical_edge -ver_layers $pin_layer_horizontal_edge \
  -min_distance $pin_spacing -corner_avoidance $pin_corner_avoidance {*}$strap_columns

# No pin on a strap layer may lie within the wide-wire spacing of a strap.
set crowded {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $pin_layer_horizontal_edge} {
        continue
      }
      set low  [expr {[$box xMin] / double($dbu)}]
      set high [expr {[$box xMax] / double($dbu)}]
      foreach span $straps {
        if {$low < [lindex $span 1] - 1e-4 && [lindex $span 0] + 1e-4 < $high} {
          lappend crowded [$bterm getName]
        }
      }
    }
  }
}
puts "pins: [llength $straps] strap spans on $pin_layer_horizontal_edge, [llength $crowded] pins on or beside them"
if {[llength $crowded] > 0} {
  error "pins on or beside supply straps: [lrange $crowded 0 9]"
}

# ----------------------------------------------------------------------------
# Checks and checkpoint
# ----------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

write_db  $::env(OUT).odb
write_def $::env(OUT).def
