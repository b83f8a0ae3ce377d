# ============================================================================
# rxdll_rev_c_spares_layout.toml : revision C with spares, for its sign-off
# ============================================================================

# The frozen exceptions are written by the spare stage, from revision B's
# DEF and its own (make rev-c-spares-layout).
include = ["build/rev_c_spares/top/frozen.toml"]

# The netlist is revision C's sign-off synthesis, since the spares change
# no function. The layout is revision C's routed top with spare cells and
# their ties in free sites, and only their nets routed.
[files]
synth = "build/rev_c/synth_like/rxdll.v"
def   = "build/rev_c_spares/final/rxdll.def"
gds   = "build/rev_c_spares/final/rxdll.gds"

# The start is revision B's routed top, as for revision C. Revision C's
# changes and the spare flops, new sinks of the clock tree, are the
# exceptions. Spare gates and ties are added in free sites and change no
# kept item.
[frozen]
start  = "build/eco/final/rxdll.def"
keep   = ["outline", "pins", "pin_order", "placement", "clock_tree"]
reason = "revision C ECO on revision B's routed top, then spare cells in free sites for a later metal-only change: new registers join their module's clock leaves, the changed cones are copied in and the old ones swept, and spare flops join clock leaves and scan chains"

# The spares move no cell, so revision C's bound stands.
[[goal]]
figure = "cells_moved"
max    = 567

# Revision C added 2,191 cells against revision B (run C21), under its
# bound of 2,400. The sign-off counts excepted cells too, so the bound
# grows by the 398 spares and 60 ties that the spare stage adds.
[[goal]]
figure = "cells_added"
max    = 2858
