# ============================================================================
# handoff_sdc.sdc : test case constraints with the sign-off's helper
# ============================================================================

create_clock -name clk -period 500 [get_ports clk]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set budget [at_mean_arrival clk]

set_input_delay  {*}$budget -max 200 [get_ports data_in]
set_input_delay  {*}$budget -min  10 [get_ports data_in]
set_output_delay {*}$budget -max 200 [get_ports data_out]
set_output_delay {*}$budget -min   0 [get_ports data_out]
