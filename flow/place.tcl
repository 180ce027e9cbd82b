# ----------------------------------------------------------------------------
# place.tcl: placement and scan stitching of sdm
# ----------------------------------------------------------------------------

source flow/common.tcl
load_stage 2_floorplan

# Clock wires are priced as M5, where the tree will be routed, instead of
# the kit's average, which is nearly three times as resistive.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
set_dont_use $::env(SDM_DONT_USE)

# ============================================================================
# Global placement and scan chains
# ============================================================================

global_placement -skip_io -density $place_density
source flow/scan_stitch.tcl

global_placement -timing_driven -routability_driven -density $place_density

# ============================================================================
# Repair and legalization
# ============================================================================

# Setup is repaired with a margin, so that the ECO at 833.3 ps starts near
# closure and the tree's skew has room.
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supplies

# ============================================================================
# Outputs
# ============================================================================

write_stage 3_place
write_verilog -remove_cells [list $tap_master] $stage_dir/3_place.v

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format end > $stage_dir/3_place_timing.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $stage_dir/3_place_timing.rpt
report_checks -path_delay min -group_path_count 3 >> $stage_dir/3_place_timing.rpt
report_worst_slack -max > $stage_dir/3_place_slack.rpt
report_worst_slack -min >> $stage_dir/3_place_slack.rpt
report_tns >> $stage_dir/3_place_slack.rpt
report_design_area >> $stage_dir/3_place_slack.rpt
