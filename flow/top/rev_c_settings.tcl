# ============================================================================
# rev_c_settings.tcl : revision C's ECO on revision B's routed top
# ============================================================================

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# New flops join the clock leaves and scan run of their own module's flops,
# so the credit unit's stay in its fence and the reader's join the reader.
set eco_flop_home         module

# New cells start next to the cells that they meet and are then placed in
# rounds at the mean place of their pins. A net of more pins than
# eco_relax_fanout pulls nothing.
set eco_relax_rounds      20
set eco_relax_fanout      16

# Fallback: the read control is placed again with the new cells, with every
# other cell, the banks, the pins and the clock tree held. Repair took it
# from 556 cells in the synthesized base to 1,206 in revision B's layout,
# mostly buffers to the banks' fetch pins, so at most its 556 cells nearest
# the new ones move, within the 567 (2%) that may.
set eco_replace_module    u_reader.u_read_control
set eco_replace_limit     556

# The fallback's cells are then spread by the global placer to about the
# density around the reader (60%).
set eco_replace_density   0.65

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Setup repair of the ECO's cells may take SLVT cells. The top has none, and
# the limit is 28% of its cells.
set eco_repair_slvt       1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Detailed routing starts only where global route shows timing nearly met,
# in ps over every scene.
set eco_route_setup_limit -5
set eco_route_hold_limit  0
