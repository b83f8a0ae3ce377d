# ============================================================================
# flat_timing_tight.sdc : functional constraints that no path can meet
# ============================================================================

source constraints/rxdll_func.sdc

# Uncertainty above the core period fails every setup and hold check
set_clock_uncertainty -setup 900 [all_clocks]
set_clock_uncertainty -hold  900 [all_clocks]
