# ============================================================================
# rxdll_rev_d_layout.toml : revision D's layout, for its sign-off
# ============================================================================

# The netlist is the patched RTL's, synthesized as revision C's sign-off
# netlist is, with the credit decode's data sum built as revision B's
# synthesis built it, since the layout keeps that adder tree. The layout is
# revision C's routed top with spares, with the changed cones mapped onto
# spare cells and only their nets routed again.
[files]
synth = "build/rev_d/synth_like/rxdll.v"
def   = "build/rev_d/final/rxdll.def"
gds   = "build/rev_d/final/rxdll.gds"

# A metal-only change: every cell, fill included, stays as it is in the
# layout with spares, and M6 to M9 with their vias are held.
[frozen]
start  = "build/rev_c_spares/final/rxdll.def"
keep   = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "revision D is a metal-only ECO on revision C's layout with spares: the changed cones use spare cells, and only their nets and the spares' ties are routed again, below M6"
