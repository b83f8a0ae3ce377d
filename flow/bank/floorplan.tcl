# ============================================================================
# floorplan.tcl : bank outline, SRAMs, rows and taps
# ============================================================================

source flow/common/kit.tcl
source flow/bank/settings.tcl

set_thread_count $::env(THREADS)
read_kit slow
read_verilog $::env(NETLIST)
link_design $design_name
read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set srams      {}
set cell_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $sram_master} {
    lappend srams $inst
  } else {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
if {[llength $srams] != 2} {
  error "expected two $sram_master instances, found [llength $srams]"
}

set sram_master_db [[lindex $srams 0] getMaster]
set sram_width     [expr {[$sram_master_db getWidth] / double($dbu)}]
set sram_height    [expr {[$sram_master_db getHeight] / double($dbu)}]

# The target counts cells, taps and macros over the core, as the sign-off
# figure does, so the SRAM keep-outs count as free area.
set macro_area [expr {2 * $sram_width * $sram_height}]
set core_area  [expr {($cell_area * $growth_factor + $macro_area) / $target_utilization}]

foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site_name]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

set width  [expr {2 * ($sram_width + $sram_halo) + $centre_channel}]
set width  [expr {ceil($width / $site_width) * $site_width}]

# The west edge carries the most pins, all above the SRAM keep-outs, so the
# outline is at least tall enough to hold them at the pin spacing.
set west_count   [llength [get_ports $west_pins]]
set pin_floor    [expr {$sram_height + $sram_halo}]
set pin_height   [expr {$pin_floor + ($west_count + 1) * $pin_spacing + $pin_corner_avoidance}]
set area_height  [expr {$core_area / $width}]
set height [expr {max($area_height, $pin_height)}]
set height [expr {ceil($height / (2 * $row_height)) * 2 * $row_height}]

puts [format "outline: cell area %.1f um2, macros %.1f um2, core %.1f um2" $cell_area $macro_area $core_area]
puts [format "outline: height %.3f um for area, %.3f um for %d west pins" $area_height $pin_height $west_count]

# The rows stop one row short of the north and south edges, so that no rail,
# strap or via of the bank reaches past its outline: the top's router treats
# the abstract's obstruction as reaching as far as the bank's own metal.
set core_height $height
set height [expr {$core_height + 2 * $row_height}]
initialize_floorplan -site $site_name -die_area [list 0 0 $width $height] \
  -core_area [list 0 $row_height $width [expr {$core_height + $row_height}]]
puts [format "outline: %.3f x %.3f um, core %.3f um high" $width $height $core_height]
make_kit_tracks

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# Both SRAMs lie on the outer (south) edge with their pin edges facing the
# centre channel, where the write column and the read select are placed.
set sram_west [lindex $srams 0]
set sram_east [lindex $srams 1]

# The rows start one row above the south edge, so the SRAMs are placed on the
# edge itself through the database rather than by the macro placer, which
# keeps macros inside the rows' area.
$sram_west setOrient $sram_west_orient
$sram_west setLocation 0 0
$sram_east setOrient $sram_east_orient
$sram_east setLocation [expr {round(($width - $sram_width) * $dbu)}] 0

foreach sram $srams {
  $sram setPlacementStatus FIRM
  set box  [$sram getBBox]
  set x1   [expr {max(0, [$box xMin] - round($sram_halo * $dbu))}]
  set x2   [expr {min(round($width * $dbu), [$box xMax] + round($sram_halo * $dbu))}]
  set y2   [expr {[$box yMax] + round($sram_halo * $dbu)}]
  set keepout [odb::dbBlockage_create $block $x1 [$box yMin] $x2 $y2]
  puts [format "keep-out %s: %.3f %.3f %.3f %.3f" [$sram getName] \
    [expr {$x1 / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

# ----------------------------------------------------------------------------
# Routing layers and checkpoint
# ----------------------------------------------------------------------------

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

report_design_area
write_db  $::env(OUT).odb
write_def $::env(OUT).def
