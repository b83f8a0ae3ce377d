# ============================================================================
# rxdll_eco.toml : sign-off of the top level, credit return ECO revision
# ============================================================================

include  = ["signoff/rxdll.limits.toml", "signoff/rxdll.sources.toml", "build/eco/top/frozen.toml"]
patience = 4

# ----------------------------------------------------------------------------
# Function: the patched copy that make eco-source builds
# ----------------------------------------------------------------------------

design = "eco/design.json"

[[macro]]
name  = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Layout of the ECO revision
# ----------------------------------------------------------------------------

# The netlist is the patched RTL's, synthesized as the base top's. The
# layout is the routed base with the ECO's cones copied in.
[files]
synth = "build/eco/synth/rxdll.v"
def   = "build/eco/final/rxdll.def"
gds   = "build/eco/final/rxdll.gds"

# Only the cells and flops that the ECO adds or removes may differ from the
# routed base in placement and in the clock tree. The banks, the pins and the
# tree's buffers stay where they are. The exceptions are written from both
# DEF files by make eco-layout: the new registers of the credit unit, on its
# clock leaves, and the swept gates of the replaced cones. The goals below
# bound them.
[frozen]
start  = "build/top/final/rxdll.def"
keep   = ["outline", "pins", "pin_order", "placement", "clock_tree"]
reason = "credit return ECO: the new registers join the credit group's clock leaves, and the changed cones are copied in and the old ones swept"

# At most 2% of the top's 28,372 cells may move, and the ECO may add about
# twice the planned 100 gates and 10 flops.
[[goal]]
figure = "cells_moved"
max    = 567

[[goal]]
figure = "cells_added"
max    = 220

# ----------------------------------------------------------------------------
# Modes, the hardened bank and crossings, as the base top's
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rxdll_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rxdll_shift.sdc"]

[[macro]]
name   = "rxdll_bank"
lef    = "build/bank/rxdll_bank.lef"
gds    = "build/bank/final/rxdll_bank.gds"
lib    = { slow = "build/bank/rxdll_bank_slow.lib", typical = "build/bank/rxdll_bank_typical.lib", fast = "build/bank/rxdll_bank_fast.lib" }
report = "build/signoff/rxdll_bank/report.json"

[[crossing]]
scheme = "synchroniser"
from   = ["u_registers.u_core_registers.access_acknowledge", "u_registers.u_ring_node.access_request"]
reason = "the request and acknowledge levels of the four-phase register handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.u_ring_node.access_address", "u_registers.u_ring_node.access_data", "u_registers.u_ring_node.access_write"]
reason = "access fields held stable while the request level is high; the core samples them only after its synchronized request rises"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.u_core_registers.access_read_data", "u_registers.u_core_registers.access_refused"]
reason = "answer fields held stable while the acknowledge level is high; the ring node samples them only after its synchronized acknowledge rises"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n", "ring_rst_n"]
reason = "reset pins, asserted asynchronously, reach only their two-flop synchronizers in functional mode"

[[crossing]]
scheme = "reset"
from   = ["u_reset.core_reset_n", "u_reset.ring_reset_n"]
reason = "each domain's reset reaches the other domain only through a two-flop synchronizer, which resets that domain's half of the handshake"
