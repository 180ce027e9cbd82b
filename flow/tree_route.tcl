# ----------------------------------------------------------------------------
# tree_route.tcl: trial route of the tree for extracted arrivals
# ----------------------------------------------------------------------------

# The placement estimate prices clk's large tree about 15 ps slower than
# extraction does, and aclk's small tree within 5 ps. aclk is therefore
# balanced against arrivals from a trial route, of which nothing is kept
# but the arrivals.
source flow/common.tcl
load_stage 4_1_tree

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
detailed_route

# The timer sees the extraction only once it is read back as SPEF.
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $stage_dir/4_1_tree.spef
read_spef $stage_dir/4_1_tree.spef

set arrivals [open $stage_dir/4_1_tree_arrival.txt w]
foreach clock {clk aclk} {
  puts $arrivals [format "%s %.2f" $clock [mean_clock_arrival $clock slow]]
}
close $arrivals
