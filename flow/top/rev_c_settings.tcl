# ============================================================================
# rev_c_settings.tcl : revision C's ECO on revision B's routed top
# ============================================================================

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# New flops join the clock leaves and scan run of their own module's flops,
# so the credit unit's stay in its fence and the reader's join the reader.
set eco_flop_home         module

# Fallback: the read control is placed again, with every other cell, the
# banks, the pins and the clock tree held. Repair took it from 556 cells in
# the synthesized base to 1,206 in revision B's layout, mostly buffers to
# the banks' fetch pins, so at most its 556 cells nearest the new ones move,
# within the 567 (2%) that may.
set eco_replace_module    u_reader.u_read_control
set eco_replace_limit     556
set eco_relax_rounds      20
set eco_relax_fanout      16

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Detailed routing starts only where global route shows timing nearly met,
# in ps over every scene.
set eco_route_setup_limit -5
set eco_route_hold_limit  0
