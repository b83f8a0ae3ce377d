# ============================================================================
# rxdll_rev_e.toml : sign-off of the top level, revision E
# ============================================================================

include  = ["signoff/rxdll_rev_e.limits.toml", "signoff/rxdll_rev_e.sources.toml", "signoff/rxdll_rev_e_layout.toml"]
patience = 4

# ----------------------------------------------------------------------------
# Function: the patched copy that make rev-e-source builds
# ----------------------------------------------------------------------------

design = "eco/e/design.json"

[[macro]]
name  = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Layout of revision E
# ----------------------------------------------------------------------------

# The layout's files are in signoff/rxdll_rev_e_layout.toml, and the power
# sources of its grown outline in signoff/rxdll_rev_e.sources.toml.

# ----------------------------------------------------------------------------
# Modes, the hardened bank E and crossings, as the base top's
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rxdll_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rxdll_shift.sdc"]

[[macro]]
name   = "rxdll_bank_e"
lef    = "build/bank_e/rxdll_bank_e.lef"
gds    = "build/bank_e/final/rxdll_bank_e.gds"
lib    = { slow = "build/bank_e/rxdll_bank_e_slow.lib", typical = "build/bank_e/rxdll_bank_e_typical.lib", fast = "build/bank_e/rxdll_bank_e_fast.lib" }
report = "build/signoff/rxdll_bank_e/report.json"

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
