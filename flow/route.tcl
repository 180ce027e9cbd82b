# ----------------------------------------------------------------------------
# route.tcl: global and detailed routing of sdm
# ----------------------------------------------------------------------------

source flow/common.tcl
load_stage 4_cts

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
set_dont_use $::env(SDM_DONT_USE)

# ============================================================================
# Global route
# ============================================================================

foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $stage_dir/5_route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair on the global routes, with the routes of the changed nets redone
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
repair_design
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/5_route_congestion.rpt

# ============================================================================
# Gate to detailed routing
# ============================================================================

# Global routing stops with an error where edges run out of tracks, so only
# the slack is left to judge here.
estimate_parasitics -global_routing
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "global route: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
if {$setup_slack < -$route_slack_allowance || $hold_slack < -$route_slack_allowance} {
  error [format "slack at global route beyond %.1f ps, detailed routing not started" $route_slack_allowance]
}

# ASAP7 has no antenna rules and no diode cell, so the check must find
# nothing and there is nothing to repair.
if {[check_antennas] > 0} {
  error "antenna violations on the global routes"
}

# ============================================================================
# Detailed route
# ============================================================================

detailed_route -output_drc $stage_dir/5_route_drc.rpt

# ============================================================================
# Hold on the extracted routes
# ============================================================================

# The estimates of the global routes miss some hold paths by a few ps, into
# the candidate macros and from the ports. Hold is checked again on the
# extracted routes, and the buffers that this needs are placed and routed
# incrementally. The timer sees the extraction only once it is read back.
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $stage_dir/5_route.spef
read_spef $stage_dir/5_route.spef
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "detailed route: hold %.1f ps" $hold_slack]
if {$hold_slack < $route_hold_margin} {
  global_route -start_incremental
  repair_timing -hold -hold_margin $route_hold_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $stage_dir/5_route_drc.rpt
}
check_antennas

global_connect
check_supplies
write_stage 5_route
