# ============================================================================
# rxdll_rev_e_layout.toml : revision E's layout, for its sign-off
# ============================================================================

# The netlist is revision E's own synthesis on bank E's slow view. The layout
# is revision E's full top on bank E's views, with spare cells added after
# the routed ECO by revision C's spare stage (make rev-e-top-layout).
[files]
synth = "build/rev_e_top/synth/rxdll.v"
def   = "build/rev_e_top/final/rxdll.def"
gds   = "build/rev_e_top/final/rxdll.gds"
