# ============================================================================
# rxdll.toml : sign-off configuration of the top level
# ============================================================================

include  = "signoff/rxdll.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/top/synth/rxdll.v"
def   = "build/top/final/rxdll.def"
gds   = "build/top/final/rxdll.gds"

[[mode]]
name = "func"
sdc  = ["constraints/rxdll_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rxdll_shift.sdc"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[macro]]
name = "rxdll_bank"
lef  = "build/bank/rxdll_bank.lef"
lib  = { slow = "build/bank/rxdll_bank_slow.lib", typical = "build/bank/rxdll_bank_typical.lib", fast = "build/bank/rxdll_bank_fast.lib" }

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"
