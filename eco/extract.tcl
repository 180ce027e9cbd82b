# ----------------------------------------------------------------------------
# extract.tcl: parasitics of a routed sdm database
# ----------------------------------------------------------------------------

source flow/common.tcl

read_db $::env(SDM_ECO_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(SDM_ECO_SPEF)
