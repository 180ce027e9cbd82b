# ----------------------------------------------------------------------------
# cts_repair.tcl: setup and hold repair after the tree
# ----------------------------------------------------------------------------

# The constraints are read afresh behind the tree, so that every port delay
# counts from the registers' mean arrival. Read on top of the ideal ones,
# the early delays would add up and keep the ideal edge too.
source flow/common.tcl
load_stage 4_1_tree

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
set_dont_use $::env(SDM_DONT_USE)
set block [ord::get_db_block]
estimate_parasitics -placement

# ============================================================================
# Tree balance
# ============================================================================

# aclk has a far smaller tree than clk. Buffers at its root bring its mean
# arrival up to clk's, because paths between the two are timed as
# synchronous and the chip balances both ports alike. The gap is taken from
# the trial route, and the buffers are counted by the estimate.
set arrivals [open $stage_dir/4_1_tree_arrival.txt]
foreach {clock arrival} [read $arrivals] {
  set extracted($clock) $arrival
}
close $arrivals
puts [format "extracted mean arrival: clk %.1f ps, aclk %.1f ps" $extracted(clk) $extracted(aclk)]
set aclk_target [expr {[mean_clock_arrival aclk slow] + $extracted(clk) - $extracted(aclk)}]

# A buffer is added while the gap exceeds half the delay of the last one.
set aclk_net [[$block findBTerm aclk] getNet]
set step 0.0
for {set added 0} {$added < $balance_buffers_max} {incr added} {
  set arrival [mean_clock_arrival aclk slow]
  set gap [expr {$aclk_target - $arrival}]
  if {$gap <= 0.0 || $gap < $step / 2} {
    break
  }
  insert_buffer -net [$aclk_net getName] -buffer_cell $balance_buffer \
    -buffer_name aclk_balance_$added -net_name aclk_balance_$added
  estimate_parasitics -placement
  set step [expr {[mean_clock_arrival aclk slow] - $arrival}]
}
puts [format "aclk balance: %d buffers, %.1f ps short of clk" $added $gap]
detailed_placement

report_clock_skew
foreach clock {clk aclk} {
  foreach corner $corners {
    puts [format "mean arrival of %s at %s: %.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
  }
}

# ============================================================================
# Repair
# ============================================================================

# Setup keeps a margin at SS for the ECO to 833.3 ps, which starts from this
# database. The last steps of setup repair may move the tree, which is
# frozen from here on, so they are left out. Hold is repaired at both
# corners. A hold buffer may land in front of a fakeregfile mask bus (15
# pins of 5 fF), so the limits are repaired again behind it.
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
repair_design
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supplies

# ============================================================================
# Outputs
# ============================================================================

write_stage 4_cts

estimate_parasitics -placement
report_clock_skew > $stage_dir/4_cts_timing.rpt
report_checks -path_delay max -group_path_count 5 -format end >> $stage_dir/4_cts_timing.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $stage_dir/4_cts_timing.rpt
report_checks -path_delay min -group_path_count 3 >> $stage_dir/4_cts_timing.rpt
report_worst_slack -max > $stage_dir/4_cts_slack.rpt
report_worst_slack -min >> $stage_dir/4_cts_slack.rpt
report_tns >> $stage_dir/4_cts_slack.rpt
report_design_area >> $stage_dir/4_cts_slack.rpt
