# ----------------------------------------------------------------------------
# views.tcl: hand-off views of the routed sdm
# ----------------------------------------------------------------------------

source flow/common.tcl
load_stage 6_final

set corner    [lindex $corners 0]
set views_dir $stage_dir/views
file mkdir $views_dir

# Netlist, abstract and constraints (once, from the slow session)
if {$corner eq "slow"} {
  write_verilog $views_dir/sdm.v
  write_abstract_lef $views_dir/sdm.lef
  write_sdc $views_dir/sdm_func.sdc
}

# Parasitics of this corner
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $views_dir/sdm_$corner.spef
read_spef $views_dir/sdm_$corner.spef

# The timing view is written without the ports' driving cell, which would
# otherwise be counted into every arc of the view.
set_input_transition 0.0 [all_inputs]
write_timing_model -library_name sdm_$corner $views_dir/sdm_$corner.lib
