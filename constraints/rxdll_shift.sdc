# ============================================================================
# rxdll_shift.sdc : top level constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Every scan flop takes its scan input, and clock gates are forced open
set_case_analysis 1 [get_ports scan_en]

# Test mode takes the resets straight from the pins, past their synchronizers
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

set_load 10 [all_outputs]
set_load 20 [get_ports {rd_valid rd_data[*] rd_start[*] rd_end[*]}]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# ----------------------------------------------------------------------------
# core_clk: every core port
# ----------------------------------------------------------------------------

# 40% of the period on each side. The last scan chain belongs to ring_clk.
set ring_chain   [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_inputs  {core_rst_n scan_en test_mode pcs_valid pcs_data[*] pcs_start[*] pcs_end[*] pcs_nullify[*] pcs_abort[*] rd_ready}
set core_outputs {rd_valid rd_data[*] rd_start[*] rd_end[*] tx_acknak_valid tx_acknak_nak tx_acknak_seq[*] tx_credit_valid tx_credit_headers[*] tx_credit_data[*]}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
  lappend core_inputs  "scan_in\[$chain\]"
  lappend core_outputs "scan_out\[$chain\]"
}

set_input_delay  {*}$core -max 4000 [get_ports $core_inputs]
set_input_delay  {*}$core -min    0 [get_ports $core_inputs]
set_output_delay {*}$core -max 4000 [get_ports $core_outputs]
set_output_delay {*}$core -min    0 [get_ports $core_outputs]

# ----------------------------------------------------------------------------
# ring_clk: every ring port
# ----------------------------------------------------------------------------

set ring_inputs  {ring_rst_n ring_node_id[*] ring_in_valid ring_in_data[*]}
set ring_outputs {ring_out_valid ring_out_data[*]}
lappend ring_inputs  "scan_in\[$ring_chain\]"
lappend ring_outputs "scan_out\[$ring_chain\]"

set_input_delay  {*}$ring -max 4000 [get_ports $ring_inputs]
set_input_delay  {*}$ring -min    0 [get_ports $ring_inputs]
set_output_delay {*}$ring -max 4000 [get_ports $ring_outputs]
set_output_delay {*}$ring -min    0 [get_ports $ring_outputs]

# ----------------------------------------------------------------------------
# Crossings between ring_clk and core_clk
# ----------------------------------------------------------------------------

# Each chain stays in one clock domain, but the functional crossings remain
# between the two asynchronous shift clocks. They keep the functional bound of
# one core period without clock latency, and hold has no meaning across them.
set_max_delay 888 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# The reverse crossings, from core_clk back to the ring node, take the same
# bound for the same reason.
set_max_delay 888 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
