# ============================================================================
# layout_picture.tcl : PNG picture of a placed or routed layout
# ============================================================================

source flow/common/kit.tcl

foreach file [kit_lef_files] {
  read_lef $file
}
foreach file [split [expr {[info exists ::env(EXTRA_LEF)] ? $::env(EXTRA_LEF) : ""}]] {
  read_lef $file
}

read_def $::env(DEF)

# Supply straps hide the cells, so they are left out of the picture.
save_image -resolution $::env(RESOLUTION) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PNG)
