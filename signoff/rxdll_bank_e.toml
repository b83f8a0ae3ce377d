# ============================================================================
# rxdll_bank_e.toml : sign-off configuration of revision E's bank
# ============================================================================

include = "signoff/rxdll_bank_e.limits.toml"
design  = "designs/rxdll_bank_e.json"

[files]
synth = "build/bank_e/synth/rxdll_bank_e.v"
def   = "build/bank_e/final/rxdll_bank_e.def"
gds   = "build/bank_e/final/rxdll_bank_e.gds"

[[mode]]
name = "func"
sdc  = ["constraints/rxdll_bank_e_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rxdll_bank_e_shift.sdc"]

[[macro]]
name  = "fakeram_256x64"
model = ["build/rev_e/src/tb/fakeram_256x64.sv"]

[[allow]]
what   = "unread_input"
names  = ["lead_end[15]"]
reason = "the end marker of the bank's own last DW bounds no segment inside the bank's view; it is wired so that every bank sees the same 16-bit view"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Port budgets, derived from the top's timing (specification, section 11)
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "pcs_*"                   # PCS budget 355 ps plus the top's buffer and wire to the far bank
modes     = ["func"]
input_ns  = [0.0, 0.56]

[[timing.port]]
name      = "lead_*"                  # the shifted markers travel with the column
modes     = ["func"]
input_ns  = [0.0, 0.56]

[[timing.port]]
name      = "wr_*"                    # cycle-4 SRAM controls and the capture mark from the top's write
modes     = ["func"]                  # pointer loop; the shortest top path takes 60 ps at FF
input_ns  = [0.06, 0.66]

[[timing.port]]
name      = "rd_fetch_*"              # read controls, registered in the bank
modes     = ["func"]
input_ns  = [0.02, 0.72]

[[timing.port]]
name      = "rd_select*"
modes     = ["func"]
input_ns  = [0.02, 0.72]

[[timing.port]]
name      = "stage_*"
modes     = ["func"]
input_ns  = [0.02, 0.72]

[[timing.port]]
name      = "core_rst_n"              # registered copy per bank at its spine edge
modes     = ["func"]
input_ns  = [0.02, 0.25]

[[timing.port]]
name      = "lcrc_term*"              # into the top's position-factor product at edge 3
modes     = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = "rd_column*"              # unregistered read data, to the east port register
modes     = ["func"]
output_ns = [0.0, 0.38]

[[timing.port]]
name      = "scan_*"                  # as at the top's scan pins
modes     = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name      = "wr_*"                    # the same shortest top path as in func bounds the minimum
modes     = ["shift"]
input_ns  = [0.06, 5.5]

[[timing.port]]
name      = "rd_fetch_*"              # the reader's registers drive these in both modes
modes     = ["shift"]
input_ns  = [0.02, 5.5]

[[timing.port]]
name      = "rd_select*"
modes     = ["shift"]
input_ns  = [0.02, 5.5]

[[timing.port]]
name      = "stage_*"
modes     = ["shift"]
input_ns  = [0.02, 5.5]

[[timing.port]]
name      = "*"                       # top pin budget of 4 ns plus top wiring between bank chains
modes     = ["shift"]
input_pct  = [0.0, 55.0]
output_pct = [0.0, 55.0]

[[timing.port]]
name      = "*"
modes     = ["func", "shift"]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0
