# ============================================================================
# pdn.tcl : bank power grid on M1 to M5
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
# Checks and checkpoint
# ----------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

write_db  $::env(OUT).odb
write_def $::env(OUT).def
