# ============================================================================
# settings.tcl : top level settings by stage
# ============================================================================

set design_name           rxdll
set bank_master           rxdll_bank

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set die_margin            5.0
set bank_channel          10.0
set spine_halo            1.08
set spine_density         0.45

# Port buffers, repair and resizing took the top's cells from 3,193 to 4,483
# um2 at placement (40%). The rest is left for the clock tree and hold repair.
set growth_factor         1.45

set site_name             asap7sc7p5t
set tap_master            TAPCELL_ASAP7_75t_R
set tap_distance          25

# Pins leave on M6 and M7 so that their wires run straight over the banks,
# which use M1 to M5 only.
set pin_layer_horizontal  M6
set pin_layer_vertical    M7

set beat_markers          {pcs_valid pcs_start* pcs_end* pcs_nullify* pcs_abort*}
set reader_controls       {rd_valid rd_ready rd_start* rd_end*}
set north_pins            {tx_*}
set south_pins            {core_rst_n ring_* scan_en test_mode scan_in* scan_out*}

set min_routing_layer     M2
set max_routing_layer     M7

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width            0.018
set spine_strap_layer     M5
set spine_strap_width     0.12
set spine_strap_spacing   0.072
set spine_strap_pitch     5.184
set spine_strap_offset    1.296

# M8 and M9 carry power alone, as dense as their 1 um spacing beside long
# edges allows (M8.S.8, M9.S.8): a VDD and VSS pair every 6 um. The drop
# analysis feeds each bank's M5 straps at their midpoints, so the M8 pairs
# are spaced to straddle the midpoints of both bank rows (pdn.tcl).
set mesh_width            1.9
set mesh_spacing          1.1
set mesh_pitch            6.0
set mesh_offset           2.5
set stack_via_rows        7

# Bumps of 24 um on a 40 um grid. With 16 um pads the drop reached 2.75% on
# VDD (run T24's grid); each pad then fed too few M9 straps.
set bump_pitch            40.0
set bump_size             24.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_swap {
  DFFHQNx1_ASAP7_75t_R    SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R    SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R    SDFHx3_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_L    SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L    SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L    SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_SL   SDFHx1_ASAP7_75t_SL
  DFFHQNx2_ASAP7_75t_SL   SDFHx2_ASAP7_75t_SL
  DFFHQNx3_ASAP7_75t_SL   SDFHx3_ASAP7_75t_SL
}

# The RTL runs the first scan ports through the bank pairs and keeps the last
# one for the ring_clk chain. The ports between them are the top's core_clk
# chains, as many as the core flops need at scan_chain_limit a chain, with
# room for the ECO's flops in each.
set scan_chain_limit      700
set scan_out_gate         AND2x2_ASAP7_75t_R
set scan_port_buffer      BUFx2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density         0.60
set repair_dont_use       {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* *_ASAP7_75t_SL}
set setup_margin          0.0

# The credit return ECO (about 100 gates and 10 flops) goes beside the credit
# logic and the compare of wp and rel that feeds the full check. These cells
# share a fenced region that the group and the ECO fill to
# eco_region_density, inside a ring of eco_halo that is kept clear of cells
# for the ECO's buffers.
set eco_group             eco_credit
set eco_credit_cells      u_reader.u_credit.*
set eco_hold_register     {u_check.u_verdict.verdict_hold$*}
set eco_pointer_registers {u_check.u_write_control.wp[* u_reader.u_read_control.rel[*}
set eco_gates             100
set eco_flops             10
set eco_region_density    0.50
set eco_halo              2.16

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Clock wires are estimated on M5, whose resistance is well below the
# platform's clock default.
set clock_wire_layer      M5
set clock_trunk_buffer    BUFx12f_ASAP7_75t_R
set clock_buffer          BUFx12f_ASAP7_75t_R
set clock_tree_buffers    {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_max_skew        25

# The tree builder's own leaf limits, as it reports them in the tree's
# log. Named as options, they gave another tree. The credit flops get
# leaf buffers of their own, which the ECO's flops join.
set clock_leaf_fanout     64
set clock_leaf_slew       37.5
set eco_clock_leaf        clock_eco_leaf
set eco_clock_leaves      2

# The early side, the top's registers or the banks, is delayed in steps of
# one buffer until the mean arrivals are within the tolerance or cross.
set clock_delay_buffer    BUFx4_ASAP7_75t_R
set clock_balance_rounds  12
set clock_balance_tolerance 8

set cts_setup_margin      10
set hold_margin           10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route_setup_margin    5
# Each threshold flavour's rows need fillers of the same implant.
set fill_cells            {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                           FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

set eco_hold_margin       10

# The credit decode's adder tree ends the longest path (+12.6 ps at the flow's
# own extraction of run T23, on LVT cells). Setup repair on the routed top may
# take SLVT cells, so that the credit return ECO starts with margin there.
set eco_setup_margin      40
set eco_setup_dont_use    {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}
