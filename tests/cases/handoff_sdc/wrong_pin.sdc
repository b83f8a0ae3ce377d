# ============================================================================
# wrong_pin.sdc : test case budgets from a register off the mean
# ============================================================================

create_clock -name clk -period 500 [get_ports clk]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# The first register's clock arrives one buffer ahead of the mean
set_propagated_clock [all_clocks]
set budget [list -clock clk -reference_pin [get_pins {first/CLK}]]

set_input_delay  {*}$budget -max 200 [get_ports data_in]
set_input_delay  {*}$budget -min  10 [get_ports data_in]
set_output_delay {*}$budget -max 200 [get_ports data_out]
set_output_delay {*}$budget -min   0 [get_ports data_out]
