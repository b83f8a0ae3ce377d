# ============================================================================
# settings_e.tcl : revision E's bank settings by stage
# ============================================================================

set design_name           rxdll_bank_e

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Cells, taps and SRAMs over the core, the sign-off measure. The growth from
# synthesis to placement is the bank's (436.5 to 522.5 um2), as the
# specification derives bank E's outline from it.
set target_utilization    0.56
set growth_factor         1.20
set sram_master           fakeram_256x64
set sram_halo             5.0
set sram_west_orient      MY
set sram_east_orient      R0

# Row span between the two SRAM keep-outs. Row pieces narrower than 14 um
# beside a macro get no tap, so the channel is kept just wider than that.
set centre_channel        14.04

set site_name             asap7sc7p5t
set tap_master            TAPCELL_ASAP7_75t_R
set tap_distance          25

set min_routing_layer     M2
set max_routing_layer     M5

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width            0.018
set strap_layer           M5
set strap_width           0.12
set strap_spacing         0.072
set strap_pitch           2.592
set strap_offset          1.296

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Pins are placed after the grid. The spacing of two M4 tracks and the corner
# keep-out also set the outline's least height beside the west pins.
set pin_layer_vertical_edge   M4
set pin_layer_horizontal_edge M5
set west_pins             {pcs_valid pcs_column* pcs_start* pcs_end* lead_start* lead_end*}
set east_pins             {rd_column*}
set north_pins            {core_clk core_rst_n lcrc_term* wr_en_even wr_en_odd wr_addr* wr_capture
                           rd_fetch_even rd_fetch_even_addr* rd_fetch_odd
                           rd_fetch_odd_addr* stage_even_store stage_even_slot*
                           stage_odd_store stage_odd_slot* rd_select* scan_en scan_in* scan_out*}
set pin_spacing           0.096
set pin_corner_avoidance  0.5

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains           4
set scan_out_gate         AND2x2_ASAP7_75t_R
set scan_out_buffer       BUFx2_ASAP7_75t_R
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

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density         0.62

# The slots' clock gates take their enables from the late write inputs, so
# repair may size them, unlike in the bank.
set repair_dont_use       {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}
set setup_margin          0.0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree's wires are estimated on M5, whose resistance is well below the
# platform's clock default, and built of one strong buffer.
set clock_buffer          BUFx12f_ASAP7_75t_R
set clock_wire_layer      M5
set clock_max_skew        20
set sram_clock_pin        clk

# Hold is met with this much in hand at every corner and mode, because the
# top's flat timing reads hold inside a block a few ps worse than alone.
set hold_margin           10
set slvt_limit            0.28

# Two tree buffers ahead of each slot gate clock the slots about 45 ps after
# the other registers at the slow corner, within the sign-off's port skew of
# 44 ps either side of the mean. Three ahead of each SRAM bring it back to
# the mean, which the write controls count from.
set slot_gate_pattern        *slot_gate.gate
set slot_gates               8
set slot_gate_delay_buffers  2
set sram_clock_delay_buffers 3

# The slots' write capture adds short paths into 512 flops. Hold repair on the
# skewed tree may use the kit's hold buffers, which give more delay for their
# area, so that the cells stay inside the utilization band.
set hold_cells               {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

# One cluster of about 1% of the cells, centred on the store's read and
# staging controls. The mix is that of the top's control clusters with two
# more NAND2 and NOR2 and a second flop. The spare flops join the nearest
# chain and the nearest ungated clock leaf.
set spare_place           {store.fetch_* store.store_* store.select* store.*_fresh*}
set spare_tie             TIELOx1_ASAP7_75t_R
set spare_tie_fanout      16
set spare_masters {
  nand2     NAND2x1_ASAP7_75t_R
  nor2      NOR2x1_ASAP7_75t_R
  inv       INVx1_ASAP7_75t_R
  aoi21     AOI21x1_ASAP7_75t_R
  oai21     OAI21x1_ASAP7_75t_R
  aoi22     AOI22x1_ASAP7_75t_R
  oai22     OAI22x1_ASAP7_75t_R
  xor2      XOR2x1_ASAP7_75t_R
  mux2      AO22x1_ASAP7_75t_R
  buf       BUFx2_ASAP7_75t_R
  flop      SDFHx1_ASAP7_75t_R
}
set spare_mix {
  nand2     8
  nor2      8
  inv       8
  aoi21     4
  oai21     4
  aoi22     2
  oai22     2
  xor2      2
  mux2      2
  buf       2
  flop      2
}

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------

# Fill cells only, of every threshold flavour, because a gap is filled to
# match its neighbours' implant. Decap cells placed after routing can sit too
# close to the M1 wires.
set fill_masters          {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                           FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                           FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Sizing on the routed bank aims this far past zero, in ps, because the
# sign-off times the write inputs from a register near the mean arrival,
# which a session with both corners picks differently.
set post_route_setup_margin  5.0

# ----------------------------------------------------------------------------
# ECO on the routed bank
# ----------------------------------------------------------------------------

# Sign-off times each mode and corner in a session of its own, and read
# slack up to 1.3 ps below the flow's joint session on the routed bank. The
# ECO therefore aims 3 ps past zero on hold and keeps 3 ps of setup.
set eco_hold_target       3.0
set eco_setup_floor       3.0

# One footprint, so a step to a slower buffer needs no new placement
set eco_buffers           {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}
