# ----------------------------------------------------------------------------
# sdm_environment.sdc: drivers, loads, derates and port budgets of sdm
# ----------------------------------------------------------------------------

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have typical views only, so they carry twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_32x46}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_32x46}]

# Port budget, a share of the period against the given reference
proc port_budget {direction share period reference ports} {
  set_${direction}_delay [expr {$share * $period}] -max {*}$reference $ports
  set_${direction}_delay 0.0 -min {*}$reference -add_delay $ports
}
