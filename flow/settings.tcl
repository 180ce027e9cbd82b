# ----------------------------------------------------------------------------
# settings.tcl: layout settings of sdm by stage
# ----------------------------------------------------------------------------

# ============================================================================
# Floorplan
# ============================================================================

# The outline is derived in the floorplan document from the placed scan
# netlist, plus the allowance for the tree, hold and repair cells.
set site_width            0.054
set row_height            0.270
set core_margin           2.160
set core_aspect           1.5
set target_utilization    0.56
set core_sites            3367
set core_rows             449
set routing_allowance     0.06

# ============================================================================
# Macros
# ============================================================================

set bank_master         fakeregfile_32x46
set store_master        fakeram_256x128
set bank_columns        4
set bank_channel        20.0
set store_channel       14.0
set group_gap           8.0
set macro_halo          1.0
set mouth_depth         4.0

# ============================================================================
# Power grid
# ============================================================================

set rail_width          0.018
set m5_width            0.120
set m5_spacing          0.072
set m5_pitch            5.400
set m6_width            0.288
set m6_spacing          0.096
set m6_pitch            5.400
set m7_width            0.544
set m7_pitch            21.600
set top_width           1.600
set top_pitch           21.600

# ============================================================================
# Taps and fill
# ============================================================================

set tap_master          TAPCELL_ASAP7_75t_R
set tap_distance        25
set fill_cells          {}
foreach vt {R L SL} {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${size}_ASAP7_75t_$vt
  }
}

# ============================================================================
# Placement
# ============================================================================

set place_density       0.65
set setup_margin        50.0
set signal_layers       M2-M7
set clock_layers        M4-M7

# ============================================================================
# Clock tree
# ============================================================================

# The skew limit keeps the port registers within the 1.2 GHz bounds of
# 41.6 ps (clk) and 83.3 ps (aclk) around their mean, because the tree is
# frozen before the ECO.
set cts_root_buffer     BUFx16f_ASAP7_75t_L
set cts_buffers         {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_max_skew        30.0
set cts_macro_buffer    BUFx12f_ASAP7_75t_L
set macro_clock_levels  2
set balance_buffer      BUFx4_ASAP7_75t_L
set balance_buffers_max 20
set hold_margin         10.0

# ============================================================================
# Routing
# ============================================================================

set route_layer_adjustments {M2-M7 0.25}
set route_setup_margin      30.0
set route_slack_allowance   10.0
set route_hold_margin       5.0

# ============================================================================
# Scan
# ============================================================================

set scan_chains_clk     7
set scan_band_height    10.8
set scan_buffer         BUFx2_ASAP7_75t_R
