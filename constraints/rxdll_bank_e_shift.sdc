# ============================================================================
# rxdll_bank_e_shift.sdc : bank E constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 10000 [get_ports core_clk]

set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold   8 [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Every scan flop takes its scan input, and clock gates are forced open
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it gets twice the cells' derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# 55% of the period on each side, so the two budgets overlap by 1 ns. A top
# pin at its 40% plus up to 1.5 ns of the top's wiring stays inside the bank's
# budget, and so does a chain link from one bank to the next.
set bank_inputs [get_ports {core_rst_n pcs_valid pcs_column[*] pcs_start[*] pcs_end[*] lead_start[*] lead_end[*] scan_en scan_in[*]}]
set_input_delay  {*}$core -max 5500 $bank_inputs
set_input_delay  {*}$core -min    0 $bank_inputs
set_output_delay {*}$core -max 5500 [all_outputs]
set_output_delay {*}$core -min    0 [all_outputs]

# ----------------------------------------------------------------------------
# Write controls and capture mark, spine edge
# ----------------------------------------------------------------------------

# The top drives these through the same register, select and spine wire as in
# functional mode, so they keep its earliest change of 60 ps. They reach the
# SRAM pins and the slots' clock gates unregistered.
set write_controls [get_ports {wr_en_even wr_en_odd wr_addr[*] wr_capture}]
set_input_delay  {*}$core -max 5500 $write_controls
set_input_delay  {*}$core -min   60 $write_controls

# ----------------------------------------------------------------------------
# Read controls, spine edge
# ----------------------------------------------------------------------------

# The top's reader registers drive these in both modes, through the same wire
# along the spine, so their earliest change is the functional mode's 20 ps.
set read_controls [get_ports {rd_fetch_even rd_fetch_even_addr[*] rd_fetch_odd rd_fetch_odd_addr[*] stage_even_store stage_even_slot[*] stage_odd_store stage_odd_slot[*] rd_select[*]}]
set_input_delay  {*}$core -max 5500 $read_controls
set_input_delay  {*}$core -min   20 $read_controls
