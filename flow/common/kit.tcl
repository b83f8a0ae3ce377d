# ============================================================================
# kit.tcl : ASAP7 views by corner, and wire parasitics
# ============================================================================

set kit_platform $::env(FLOW_HOME)/platforms/asap7
set kit_vts      {LVT RVT SLVT}
set kit_macros   {fakeram_256x64}

# Corner names of the libraries
array set kit_corner_tag {
  slow    SS
  typical TT
  fast    FF
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

proc kit_lef_files {} {
  global kit_platform kit_vts kit_macros
  set files [list $kit_platform/lef/asap7_tech_1x_201209.lef]
  foreach vt $kit_vts {
    set tag [string index $vt 0]
    if {$vt eq "SLVT"} {
      set tag SL
    }
    lappend files $kit_platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach macro $kit_macros {
    lappend files $kit_platform/lef/$macro.lef
  }
  return $files
}

# The SRAM has a typical view only, so it goes last and counts at every corner.
proc kit_liberty_files {corner} {
  global kit_platform kit_vts kit_macros kit_corner_tag
  set tag $kit_corner_tag($corner)
  set files {}
  foreach vt $kit_vts {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $kit_platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${release}.lib.gz
    }
    lappend files $kit_platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach macro $kit_macros {
    lappend files $kit_platform/lib/NLDM/$macro.lib
  }
  return $files
}

proc read_kit_liberty {corner} {
  foreach file [kit_liberty_files $corner] {
    read_liberty $file
  }
}

proc read_kit {corner} {
  foreach file [kit_lef_files] {
    read_lef $file
  }
  read_kit_liberty $corner
}

proc make_kit_tracks {} {
  global kit_platform
  source $kit_platform/openRoad/make_tracks.tcl
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

proc set_kit_rc {} {
  global kit_platform
  source $kit_platform/setRC.tcl
}
