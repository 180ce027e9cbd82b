# ----------------------------------------------------------------------------
# new_paths.tcl: worst paths through the cells a functional ECO added
# ----------------------------------------------------------------------------

source flow/common.tcl

read_db $::env(SDM_ECO_DB)
set ::clock_tree_built 1
read_constraints $::env(SDM_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_spef $::env(SDM_ECO_SPEF)

set added [get_pins -quiet $::env(SDM_ECO_ADDED)/*]
if {![llength $added]} {
  error "no pin of $::env(SDM_ECO_ADDED)"
}
report_checks -path_delay max -through $added -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -through $added -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -through $added -fields {slew cap fanout} -digits 1
