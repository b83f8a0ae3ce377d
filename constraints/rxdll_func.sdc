# ============================================================================
# rxdll_func.sdc : top level constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period   888.88 [get_ports core_clk]
create_clock -name ring_clk -period 10000.00 [get_ports ring_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

# Test mode is off, so the reset synchronizers are in use
set_case_analysis 0 [get_ports test_mode]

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
# core_clk: PCS, west edge
# ----------------------------------------------------------------------------

set pcs_inputs [get_ports {pcs_valid pcs_data[*] pcs_start[*] pcs_end[*] pcs_nullify[*] pcs_abort[*]}]
set_input_delay {*}$core -max 355 $pcs_inputs
set_input_delay {*}$core -min   0 $pcs_inputs

# ----------------------------------------------------------------------------
# core_clk: reader, east edge
# ----------------------------------------------------------------------------

set_input_delay {*}$core -max 445 [get_ports rd_ready]
set_input_delay {*}$core -min   0 [get_ports rd_ready]

set reader_outputs [get_ports {rd_valid rd_data[*] rd_start[*] rd_end[*]}]
set_output_delay {*}$core -max 445 $reader_outputs
set_output_delay {*}$core -min   0 $reader_outputs

# ----------------------------------------------------------------------------
# core_clk: transmit side, north edge
# ----------------------------------------------------------------------------

set transmit_outputs [get_ports {tx_acknak_valid tx_acknak_nak tx_acknak_seq[*] tx_credit_valid tx_credit_headers[*] tx_credit_data[*]}]
set_output_delay {*}$core -max 400 $transmit_outputs
set_output_delay {*}$core -min   0 $transmit_outputs

# ----------------------------------------------------------------------------
# core_clk: scan and test, south edge
# ----------------------------------------------------------------------------

# The last chain runs on ring_clk and every other on core_clk
set ring_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_scan_inputs  {scan_en test_mode}
set core_scan_outputs {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
  lappend core_scan_inputs  "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}

# 40% of the period
set_input_delay  {*}$core -max 356 [get_ports $core_scan_inputs]
set_input_delay  {*}$core -min   0 [get_ports $core_scan_inputs]
set_output_delay {*}$core -max 356 [get_ports $core_scan_outputs]
set_output_delay {*}$core -min   0 [get_ports $core_scan_outputs]

# ----------------------------------------------------------------------------
# ring_clk: register ring and ring scan chain, south edge
# ----------------------------------------------------------------------------

set ring_inputs [get_ports {ring_node_id[*] ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min    0 $ring_inputs

set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min    0 $ring_outputs

set_input_delay  {*}$ring -max 4000 [get_ports "scan_in\[$ring_chain\]"]
set_input_delay  {*}$ring -min    0 [get_ports "scan_in\[$ring_chain\]"]
set_output_delay {*}$ring -max 4000 [get_ports "scan_out\[$ring_chain\]"]
set_output_delay {*}$ring -min    0 [get_ports "scan_out\[$ring_chain\]"]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# The reset pins are asserted asynchronously and reach only the first stage of
# their synchronizers. Each is taken at its own clock's edge and bounded to one
# core period without clock latency. The hold check stays.
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
set_max_delay 888 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]

# ----------------------------------------------------------------------------
# Crossings between ring_clk and core_clk
# ----------------------------------------------------------------------------

# Ring requests reach the core through a toggle synchronizer and held data
# registers. The held data must settle within one core period of the toggle,
# so the bound is one core period without clock latency. Hold has no meaning
# between asynchronous clocks.
set_max_delay 888 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Responses, status and the core reset state return through the reverse
# toggle synchronizer, bounded the same way for the same reason.
set_max_delay 888 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
