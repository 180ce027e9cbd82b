# ----------------------------------------------------------------------------
# final.tcl: fill, supplies and final views of sdm
# ----------------------------------------------------------------------------

source flow/common.tcl
load_stage 5_route

# The router reaches pins by vias alone and draws no M1 wire, so the decaps'
# M1 cannot meet a route.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

write_stage 6_final
write_verilog -remove_cells [concat $tap_master $fill_cells] $stage_dir/6_final.v
