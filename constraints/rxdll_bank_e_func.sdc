# ============================================================================
# rxdll_bank_e_func.sdc : bank E constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 888.88 [get_ports core_clk]

set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold   8 [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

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
# PCS column and markers, west edge
# ----------------------------------------------------------------------------

# The PCS budget of 355 ps at the top's west pins plus up to 205 ps of the
# top's input buffer and repeated wire to the east bank's west edge. The bank
# registers these at edge 1.
set beat_inputs [get_ports {pcs_valid pcs_column[*] pcs_start[*] pcs_end[*] lead_start[*] lead_end[*]}]
set_input_delay {*}$core -max 560 $beat_inputs
set_input_delay {*}$core -min   0 $beat_inputs

# ----------------------------------------------------------------------------
# LCRC terms, spine edge
# ----------------------------------------------------------------------------

# Registered at edge 2. The top keeps 500 ps for its wire to the spine and the
# position factor's XOR tree ahead of the edge 3 register.
set_output_delay {*}$core -max 500 [get_ports {lcrc_term[*]}]
set_output_delay {*}$core -min   0 [get_ports {lcrc_term[*]}]

# ----------------------------------------------------------------------------
# Write controls and capture mark, spine edge
# ----------------------------------------------------------------------------

# These leave the top's write pointer loop in cycle 4 and go to the SRAM pins
# unregistered. The bank keeps 229 ps: 27 ps of uncertainty, 55 ps of SRAM
# setup with its derate, and 147 ps for the input buffer, the address mux and
# the wire to the SRAM's pins. The capture mark comes from the same loop and
# decides, with the write enables and the address, which slot's clock gate
# opens, so it has the same budget.
# The earliest change is taken as 60 ps, because the top's shortest path to
# these pins runs through a register, the write address select and the spine
# wire. A smaller minimum asks for SRAM hold buffers that the setup window
# above cannot carry.
set write_controls [get_ports {wr_en_even wr_en_odd wr_addr[*] wr_capture}]
set_input_delay {*}$core -max 660 $write_controls
set_input_delay {*}$core -min  60 $write_controls

# ----------------------------------------------------------------------------
# Read controls and reset, spine edge
# ----------------------------------------------------------------------------

# Decided a cycle ahead by the reader at the spine's east end and registered
# here, so the top gets most of the cycle for its wire to the west banks.
set read_controls [get_ports {rd_fetch_even rd_fetch_even_addr[*] rd_fetch_odd rd_fetch_odd_addr[*] stage_even_store stage_even_slot[*] stage_odd_store stage_odd_slot[*] rd_select[*]}]
set_input_delay {*}$core -max 720 $read_controls
set_input_delay {*}$core -min  20 $read_controls

# One registered copy per bank, placed at the bank's spine edge, so the bank
# gets most of the cycle for its reset tree.
set_input_delay {*}$core -max 250 [get_ports core_rst_n]
set_input_delay {*}$core -min  20 [get_ports core_rst_n]

# ----------------------------------------------------------------------------
# Read data, east edge
# ----------------------------------------------------------------------------

# Unregistered from the SRAMs and the eight slots through the read select to
# the top's port register in the same cycle. The top keeps 380 ps for up to
# 230 um of repeated wire, the mask, the skid select and setup.
set_output_delay {*}$core -max 380 [get_ports {rd_column[*]}]
set_output_delay {*}$core -min   0 [get_ports {rd_column[*]}]

# ----------------------------------------------------------------------------
# Scan, spine edge
# ----------------------------------------------------------------------------

set_input_delay  {*}$core -max 356 [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$core -min   0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core -max 356 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min   0 [get_ports {scan_out[*]}]
