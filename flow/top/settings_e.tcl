# ============================================================================
# settings_e.tcl : revision E top settings over the base top's
# ============================================================================

source flow/top/settings.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set bank_master           rxdll_bank_e

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------

# Repair may take SLVT cells from placement on, not only in the ECO. With
# bank E's views the read control's fetch, select and capture paths into the
# banks still missed setup by up to 66 ps after the tree's repair in LVT and
# RVT (run TE4). SLVT stays far below the 28% limit.
set repair_dont_use       {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The top's registers are not delayed to bank E's registers. Bank E's view
# gives a clock tree path of 137 to 194 ps to its earliest registers, which
# take its inputs, and of 229 to 285 ps to its latest, which drive the read
# data. Balanced to the latest, the top's registers came 8 ps after them and
# the paths into the banks missed setup by up to 132 ps after the tree (run
# TE3). Left at the tree's own latency, they lead the latest by about 70 ps,
# between the two groups of bank registers (run TE9).
set clock_balance_rounds  0

# Revision E's synthesized top holds 5,169 um2 of cells after the mends of
# release 1.4 (32,025 cells, run TE4), 7% more than release 1.3's, and at the
# base top's 45% its spine would take 238 rows and the die 56,289 um2, over
# the limit of 56,000. At 47% the spine takes 228 rows and the die 55,560 um2.
set spine_density         0.47
