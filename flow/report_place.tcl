# ----------------------------------------------------------------------------
# report_place.tcl: timing and congestion of the placed sdm
# ----------------------------------------------------------------------------

source flow/common.tcl
load_stage 3_place
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set name [file join $stage_dir $::env(SDM_REPORT)]

report_worst_slack -max                              > $name.rpt
report_tns                                          >> $name.rpt
report_worst_slack -min                             >> $name.rpt
report_checks -path_delay max -group_path_count 20 -format end >> $name.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $name.rpt
report_checks -path_delay min -group_path_count 3   >> $name.rpt

# Congestion from a global route of the placement
if {[info exists ::env(SDM_CONGESTION)]} {
  set_global_routing_layer_adjustment $signal_layers $route_adjustment
  global_route -allow_congestion -verbose
}
