# ----------------------------------------------------------------------------
# views.tcl: hand-off views of the routed sdm
# ----------------------------------------------------------------------------

source flow/common.tcl

set views_dir $stage_dir/views
file mkdir $views_dir

# Netlist, abstract and constraints, in a session with the full constraints
if {![info exists ::env(SDM_VIEW_CORNER)]} {
  load_stage 6_final
  write_verilog $views_dir/sdm.v
  write_abstract_lef $views_dir/sdm.lef
  write_sdc $views_dir/sdm_func.sdc
  exit
}

# The timing view is written without the ports' driving cell, which would
# otherwise be counted into every arc of the view. The constraints are read
# with set_driving_cell turned into a no-op for this session alone.
rename set_driving_cell set_driving_cell_of_constraints
proc set_driving_cell {args} {}
load_stage 6_final
set corner $::env(SDM_VIEW_CORNER)

# Parasitics of this corner
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $views_dir/sdm_$corner.spef
read_spef $views_dir/sdm_$corner.spef

# Timing view
write_timing_model -library_name sdm_$corner $views_dir/sdm_$corner.lib
