# ----------------------------------------------------------------------------
# floorplan.tcl: core, macros, pins, grid and scan flops of sdm
# ----------------------------------------------------------------------------

source flow/common.tcl

read_verilog $::env(SDM_NETLIST)
link_design sdm
read_constraints $::env(SDM_SDC)

# ============================================================================
# Core and rows
# ============================================================================

set core_width  [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

source flow/macros.tcl
source flow/pins.tcl

# ============================================================================
# Taps and grid
# ============================================================================

tapcell -tapcell_master $tap_master -endcap_master $tap_master \
  -distance $tap_distance -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/pdn.tcl

# ============================================================================
# Scan flops
# ============================================================================

source flow/scan_swap.tcl

global_connect
check_supplies -floorplanning
write_stage 2_floorplan
