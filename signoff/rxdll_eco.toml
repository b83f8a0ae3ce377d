# ============================================================================
# rxdll_eco.toml : sign-off of the top level, credit return ECO revision
# ============================================================================

include  = "signoff/rxdll.limits.toml"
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
