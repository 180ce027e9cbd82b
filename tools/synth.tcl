# ----------------------------------------------------------------------------
# synth.tcl: gatesyn synthesis of sdm at the slow corner
# ----------------------------------------------------------------------------

set out_dir   $::env(SYNTH_OUT)
set top       $::env(SYNTH_TOP)
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# Libraries, macros last
read_liberty $::env(SYNTH_CELL_LIBS)
read_liberty $::env(SYNTH_MACRO_LIBS)
set_dont_use $::env(SYNTH_DONT_USE)

# Sources
read_rtl -top $top $::env(SYNTH_RTL)

# Every source register keeps its own flip-flop, in its own polarity, so that
# sign-off's register matching follows the netlist.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design $top
if {[info exists ::env(SYNTH_CLK_PERIOD)]} {
  set clk_period $::env(SYNTH_CLK_PERIOD)
}
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out_dir/stages

write_netlist $out_dir/synth.v
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_wns -max > $out_dir/timing.rpt
report_tns -max >> $out_dir/timing.rpt
report_checks -path_count 10 -format end >> $out_dir/timing.rpt
report_checks -path_count 3 >> $out_dir/timing.rpt
