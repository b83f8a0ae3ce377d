# ============================================================================
# rxdll_rev_c_layout.toml : revision C's layout, for its sign-off
# ============================================================================

# The frozen exceptions are written by the layout stage, from the start's
# DEF and its own (make rev-c-layout).
include = ["build/rev_c/top/frozen.toml"]

# The netlist is the patched RTL's, synthesized as the base top's, with the
# credit decode's data sum built as revision B's synthesis built it (make
# rev-c-synth; flow/top_rev_c.mk gives the reason). The layout is revision
# B's routed top with the changed cones of the first synthesis copied in.
[files]
synth = "build/rev_c/synth_like/rxdll.v"
def   = "build/rev_c/final/rxdll.def"
gds   = "build/rev_c/final/rxdll.gds"

# Only the cells that the ECO removes, moves or resizes, and the flops that
# it adds to the clock leaves, may differ from revision B's routed top. The
# banks, the pins and the tree's buffers stay where they are.
[frozen]
start  = "build/eco/final/rxdll.def"
keep   = ["outline", "pins", "pin_order", "placement", "clock_tree"]
reason = "revision C ECO on revision B's routed top: new registers join their module's clock leaves, the changed cones are copied in and the old ones swept"

# At most 2% of the top's 28,372 cells may move. The fallback on the final
# RTL added 2,188 cells at global route, 1,663 of them by repair (run C5),
# and the goal leaves a tenth over that (run record "Revision C, layout").
[[goal]]
figure = "cells_moved"
max    = 567

[[goal]]
figure = "cells_added"
max    = 2400
