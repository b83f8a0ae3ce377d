# ============================================================================
# spare_settings.tcl : spare cells over revision C's routed spine
# ============================================================================

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Spares and ties are RVT, the flavour of 27,386 of the 39,201 cells in
# revision C's layout netlist (LVT 9,660, SLVT 2,155).
set spare_tie             TIELOx1_ASAP7_75t_R
set spare_tie_fanout      16

# The kit has no 2:1 multiplexer, and the top's netlist builds its muxes from
# AND-OR cells (AO22, AO32), so the spare multiplexer is an AO22x1 whose
# select takes one of the cluster's spare inverters. The flop is the top's
# scan flop.
set spare_masters {
  nand2     NAND2x1_ASAP7_75t_R
  nor2      NOR2x1_ASAP7_75t_R
  inv       INVx1_ASAP7_75t_R
  aoi21     AOI21x1_ASAP7_75t_R
  oai21     OAI21x1_ASAP7_75t_R
  aoi22     AOI22x1_ASAP7_75t_R
  oai22     OAI22x1_ASAP7_75t_R
  xor2      XOR2x1_ASAP7_75t_R
  mux2      AO22x1_ASAP7_75t_R
  buf       BUFx2_ASAP7_75t_R
  flop      SDFHx1_ASAP7_75t_R
}

# A spare flop goes beside the nearest flop whose scan enable branch has an
# estimated slew at the slow corner under spare_enable_slew, in ps. The
# sign-off's limit at SE pins is 320 ps, and one spare flop took the credit
# unit's branch from 312 to 326 ps.
set spare_enable_slew     280

# ----------------------------------------------------------------------------
# Mixes
# ----------------------------------------------------------------------------

# Revision C's synthesized top holds 7,454 flops, 5,863 AO32, 3,815
# inverters, 2,504 XOR2 and XNOR2, 1,591 OA332, 365 AO22, 241 NOR2, 226
# NAND2, 143 OAI22, 103 OAI21, 37 AOI21 and 9 AOI22. A metal-only change
# rebuilds its AND-OR cells from NAND2, NOR2 and the inverting AOI and OAI
# cells with inverters, so those lead the mix. Control clusters sit on the
# control logic, and spine clusters hold half as many. Revision D's change,
# mapped onto spares against revision C's layout netlist, takes 4 NAND2,
# 4 NOR2, 4 inverters and 1 OAI21 (make rev-d-need), so the credit cluster
# holds 8 of each of the first three.
set spare_mixes {
  type      credit    control   spine
  nand2     8         6         3
  nor2      8         6         3
  inv       8         8         4
  aoi21     4         4         2
  oai21     4         4         2
  aoi22     2         2         1
  oai22     2         2         1
  xor2      2         2         1
  mux2      2         2         1
  buf       2         2         1
  flop      1         1         1
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

# A control cluster is centred on the cells that its names match, a spine
# cluster on a point in um. A cluster whose centre lies in a fence joins the
# fence's group. The commit queue's cluster sits on its pointers, not on its
# 3,328 stored bits.
set spare_clusters {
  name            mix       place
  credit          credit    {u_reader.u_credit.*}
  read_control    control   {u_reader.u_read_control.*}
  commit_queue    control   {u_reader.u_commit_queue.head* u_reader.u_commit_queue.tail* u_reader.u_commit_queue.count*}
  verdict         control   {u_check.u_verdict.*}
  acknak          control   {u_acknak.*}
  registers       control   {u_registers.u_core_registers.*}
  framing_west    spine     {15.0 84.0}
  framing_east    spine     {38.0 110.0}
  lcrc            spine     {88.0 80.0}
  queue_west      spine     {135.0 112.0}
  queue_east      spine     {180.0 84.0}
  port_west       spine     {205.0 110.0}
  port_middle     spine     {232.0 84.0}
  port_east       spine     {255.0 108.0}
}

# ----------------------------------------------------------------------------
# Revision D's need
# ----------------------------------------------------------------------------

# The credit cluster must hold at least twice revision D's change by type,
# which make rev-d-need writes and the stage reads as SPARE_NEED.
set spare_need_cluster    credit
