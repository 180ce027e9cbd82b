# ----------------------------------------------------------------------------
# views.tcl: hand-off views of a routed sdm database
# ----------------------------------------------------------------------------

source flow/common.tcl

set views_dir   $::env(SDM_VIEW_DIR)
set corner      [dict get {slow SS fast FF} $corners]
set timing_view [info exists ::env(SDM_VIEW_LIBERTY)]
file mkdir $views_dir

# A timing view is written without the ports' driving cell, which
# write_timing_model would otherwise count into every arc. The constraints
# are read with set_driving_cell turned into a no-op for this session alone.
if {$timing_view} {
  rename set_driving_cell set_driving_cell_of_constraints
  proc set_driving_cell {args} {}
}

# Sign-off's parasitics are read ahead of the constraints, so that the port
# budgets count from the clock arrivals that sign-off sees.
read_db $stage_dir/$::env(SDM_VIEW_STAGE).odb
set ::clock_tree_built 1
read_spef $::env(SDM_VIEW_PARASITICS)/$corner.spef
read_constraints $::env(SDM_SDC)

# Timing view of this corner
if {$timing_view} {
  set library [file tail $views_dir]_[string tolower $corner]
  write_timing_model -library_name $library $views_dir/sdm_$corner.lib
  exit
}

# Constraints of this mode, and the abstract with the functional mode
set mode [string map {sdm_ "" .sdc ""} [file tail $::env(SDM_SDC)]]
write_sdc $views_dir/sdm_$mode.sdc
if {$mode eq "func"} {
  write_abstract_lef $views_dir/sdm.lef
}
