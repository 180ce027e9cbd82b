# ----------------------------------------------------------------------------
# timing.tcl: one mode and corner of a routed sdm database
# ----------------------------------------------------------------------------

source flow/common.tcl

read_db $::env(SDM_ECO_DB)
set ::clock_tree_built 1
read_constraints $::env(SDM_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_spef $::env(SDM_ECO_SPEF)

# ============================================================================
# Summary
# ============================================================================

set name $::env(SDM_ECO_REPORT)
set summary [open $name.txt w]
puts $summary [format "setup_wns %.2f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "setup_tns %.2f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "setup_failing %d" [sta::endpoint_violation_count max]]
puts $summary [format "hold_wns %.2f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary [format "hold_tns %.2f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts $summary [format "hold_failing %d" [sta::endpoint_violation_count min]]
close $summary

# ============================================================================
# Paths
# ============================================================================

report_checks -path_delay max -group_path_count 30 -format end > $name.rpt
report_checks -path_delay min -group_path_count 30 -format end >> $name.rpt
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} >> $name.rpt
report_checks -path_delay min -group_path_count 2 >> $name.rpt
