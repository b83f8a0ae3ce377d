# ============================================================================
# estimate_spef.tcl : placement-estimated parasitics of one level as SPEF
# ============================================================================

source flow/common/kit.tcl

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Views and layout
# ----------------------------------------------------------------------------

foreach file [kit_lef_files] {
  read_lef $file
}
foreach file $::env(BLOCK_LEF) {
  read_lef $file
}
read_kit_liberty slow
foreach file $::env(BLOCK_LIB) {
  read_liberty $file
}
read_def $::env(DEF)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set_kit_rc
estimate_parasitics -placement -spef_file $::env(SPEF)
