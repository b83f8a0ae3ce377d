# ============================================================================
# rev_c_hooks.tcl : layout tool settings for revision C's ECO
# ============================================================================

source tools/laypnr/top_hooks.tcl

# Setup repair of revision C's cells stopped short on the read control's
# paths to the banks, pricing 1% of the period at 2.5% of area. The ECO's
# cells are a small share of the top, so a period is priced higher.
set_opt_config -area_per_period 20
