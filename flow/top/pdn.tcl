# ============================================================================
# pdn.tcl : top power mesh on M8 and M9, spine rails, bank taps
# ============================================================================

source flow/common/kit.tcl
source flow/top/settings.tcl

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
# Die grid
# ----------------------------------------------------------------------------

# The M9 straps are the supply pins that the bumps land on.
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer $spine_strap_layer -width $spine_strap_width \
  -spacing $spine_strap_spacing -pitch $spine_strap_pitch -offset $spine_strap_offset

# M8 pairs straddle the midpoints of the banks' M5 supply straps in both bank
# rows: the pitch is the smallest that divides the rows' distance and is at
# least the mesh pitch, and the first strap of each pair lies half a pair
# below the lower row's midpoint.
set block   [ord::get_db_block]
set dbu     [$block getDefUnits]
set core_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set middles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} {
    continue
  }
  set middle -1
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "VDD"} {
      set box [$iterm getBBox]
      set middle [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
  }
  lappend middles [format %.3f $middle]
}
set middles [lsort -real -unique $middles]
if {[llength $middles] != 2} {
  error "expected the banks in two rows, found strap midpoints at $middles"
}
set row_distance [expr {[lindex $middles 1] - [lindex $middles 0]}]
set m8_pitch     [expr {$row_distance / floor($row_distance / $mesh_pitch)}]
set pair_half    [expr {($mesh_width + $mesh_spacing) / 2.0}]
set m8_offset    [expr {fmod([lindex $middles 0] - $pair_half - $core_y0, $m8_pitch)}]
puts "pdn: bank strap midpoints at $middles um, M8 pairs every [format %.4f $m8_pitch] um"

add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $m8_pitch \
  -offset $m8_offset -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $mesh_offset -extend_to_boundary

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers [list M2 $spine_strap_layer]

# The stack from M5 to M8 and the M8 to M9 vias are spread out. The default
# arrays break the cut spacing of V6 and V8. The stack's M6 pad is as tall as
# the via array, and a full-width M8 strap made it 1.6 um tall against M6's
# largest width of 0.64 um (M6.W.2), so the arrays keep to seven rows.
add_pdn_connect -grid top -layers [list $spine_strap_layer M8] -cut_pitch 0.078 -max_rows $stack_via_rows
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------

# Each bank's M5 supply straps are tapped from the M8 mesh where they cross.
# The halo keeps the spine's M5 straps off the bank pins along the spine edge.
define_pdn_grid -name bank -macro -cells $bank_master -voltage_domains CORE -halo $spine_halo
add_pdn_connect -grid bank -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_via_rows

pdngen

# ----------------------------------------------------------------------------
# Bump sites
# ----------------------------------------------------------------------------

# Bumps sit on a 40 um grid over the die, VDD and VSS alternating as on a
# checkerboard. Each one feeds the M9 straps of its net under its footprint,
# listed as feed points for the drop analysis.
set die   [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      dict lappend straps $net_name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
}

set sites [open $::env(OUT).bumps w]
puts $sites "# net layer x y : feed points of the bump footprints on M9"
set half [expr {$bump_size / 2}]
for {set column 0} {$column * $bump_pitch <= $die_width} {incr column} {
  for {set row 0} {$row * $bump_pitch <= $die_height} {incr row} {
    set net_name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set x [expr {$column * $bump_pitch}]
    set y [expr {$row * $bump_pitch}]
    foreach strap [lsort -real -unique [dict get $straps $net_name]] {
      if {abs($strap - $x) > $half} {
        continue
      }
      foreach offset [list -$half 0 $half] {
        set point [expr {min(max($y + $offset, 0.0), $die_height)}]
        puts $sites [format "%s M9 %.3f %.3f" $net_name $strap $point]
      }
    }
  }
}
close $sites

# ----------------------------------------------------------------------------
# Checks and checkpoint
# ----------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

# Each bank row's strap midpoint must lie between the straps of one M8 pair.
foreach middle $middles {
  set nearest {}
  foreach net_name {VDD VSS} {
    set best 1e9
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} {
          continue
        }
        set centre [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set best [expr {min($best, abs($centre - $middle))}]
      }
    }
    lappend nearest $best
  }
  if {[tcl::mathfunc::max {*}$nearest] > $pair_half + 0.01} {
    error "the M8 straps nearest the bank strap midpoint $middle lie [join $nearest { and }] um from it"
  }
  puts "pdn: M8 VDD and VSS straps at [join $nearest { and }] um from the bank strap midpoint $middle"
}

write_db  $::env(OUT).odb
write_def $::env(OUT).def
