# ----------------------------------------------------------------------------
# report.tcl: timing and congestion of one stage of sdm
# ----------------------------------------------------------------------------

source flow/common.tcl
set stage $::env(SDM_REPORT_STAGE)
load_stage $stage
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

# Routed stages are extracted, the others estimated from the placement. The
# timer sees the extraction only once it is read back as SPEF.
if {[scan $stage %d] >= 5} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $stage_dir/$stage.spef
  read_spef $stage_dir/$stage.spef
} else {
  estimate_parasitics -placement
}

set name [file join $stage_dir $::env(SDM_REPORT)]
report_worst_slack -max                              > $name.rpt
report_tns                                          >> $name.rpt
report_worst_slack -min                             >> $name.rpt

set report [open $name.rpt a]
puts $report [format "failing setup endpoints %d" [sta::endpoint_violation_count max]]
close $report

report_clock_skew                                   >> $name.rpt
report_checks -path_delay max -group_path_count 20 -format end >> $name.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $name.rpt
report_checks -path_delay min -group_path_count 3   >> $name.rpt

# Congestion from a global route of the placement
if {[info exists ::env(SDM_CONGESTION)]} {
  foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion -verbose
}
