# ----------------------------------------------------------------------------
# round1.tcl: first timing ECO round of sdm at 1.2 GHz
# ----------------------------------------------------------------------------

source flow/common.tcl

read_db $::env(SDM_ECO_DB)
set ::clock_tree_built 1
read_constraints $::env(SDM_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
set_dont_use $::env(SDM_DONT_USE)
set block [ord::get_db_block]

# The routed wires are timed from the sign-off extraction of the start
# database.
set spef_names {slow SS fast FF}
foreach corner $corners {
  read_spef -corner $corner $::env(SDM_ECO_PARASITICS)/[dict get $spef_names $corner].spef
}

report_worst_slack -max
report_tns -max
report_worst_slack -min

# ============================================================================
# Start state
# ============================================================================

proc net_signature {net} {
  set signature {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend signature [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                         [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $signature]
}

proc signal_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set start_nets {}
foreach net [signal_nets $block] {
  dict set start_nets [$net getName] [net_signature $net]
}

# ============================================================================
# Frozen clock network
# ============================================================================

# The nets from the clock ports through buffers and clock gates and the
# cells on them are left alone, because the tree and the port register
# spread are frozen with the base database.
set clock_nets {}
set clock_cells {}
set clock_sinks {}
set pending [list [[$block findBTerm clk] getNet] [[$block findBTerm aclk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $clock_nets [$net getName]]} {
    continue
  }
  dict set clock_nets [$net getName] $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
      dict set clock_sinks [$inst getName] $inst
      continue
    }
    dict set clock_cells [$inst getName] $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
foreach net [dict values $clock_nets] {
  $net setDoNotTouch 1
}
foreach inst [dict values $clock_cells] {
  $inst setDoNotTouch 1
}
puts "frozen clock network: [dict size $clock_nets] nets, [dict size $clock_cells] cells, [dict size $clock_sinks] sinks"

# ============================================================================
# Repair
# ============================================================================

remove_fillers
global_route -start_incremental

# The base database meets hold at FF by less than the flow's hold margin,
# and sign-off has read hold there up to 1.6 ps below the layout tool.
# Every end under that margin therefore gets one buffer in front of its
# pin. Hold repair with the margin also pads ends that already meet it, and
# took 953 buffers and 129 resized cells for 9 such ends in a trial, more
# than the 3% of instances that the rounds may touch.
set hold_buffer BUFx2_ASAP7_75t_R
set hold_ends {}
foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  puts [format "hold end %s, slack %s ps" [get_full_name $pin] [get_property $path slack]]
  lappend hold_ends [get_full_name $pin]
}
set padded 0
foreach pin $hold_ends {
  insert_buffer -buffer_cell $hold_buffer -load_pins [get_pins $pin] -buffer_name eco_hold_$padded -net_name eco_hold_$padded
  incr padded
}
puts "ends padded for hold: $padded"

# Setup repair uses sizes, threshold swaps and buffers only, because the
# logic is frozen, and leaves out its last steps, which may move the tree.
# Registers and macros keep their masters, so that no clock pin moves.
set setup_margin_eco 10.0
foreach inst [dict values $clock_sinks] {
  $inst setDoNotTouch 1
}
repair_timing -setup -setup_margin $setup_margin_eco -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
  -skip_last_gasp
foreach inst [dict values $clock_sinks] {
  $inst setDoNotTouch 0
}

repair_timing -hold -hold_margin 0.0
repair_design

report_worst_slack -max
report_tns -max
report_worst_slack -min

# ============================================================================
# Legalization
# ============================================================================

# Cells that kept their master and place are locked, so that only new and
# resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    lassign [dict get $start_cells $name] master location status
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] && $status eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ============================================================================
# Changed nets
# ============================================================================

# A net whose pins were resized, moved, added or taken away loses its
# detailed wires, so that the router draws it again from the new guides.
set rerouted 0
foreach net [signal_nets $block] {
  set name [$net getName]
  if {[dict exists $start_nets $name] && [dict get $start_nets $name] eq [net_signature $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "nets to route again: $rerouted"

global_route -end_incremental -congestion_report_file $stage_dir/7_eco_congestion.rpt

# ============================================================================
# Detailed route
# ============================================================================

detailed_route -output_drc $stage_dir/7_eco_drc.rpt
check_antennas

# ============================================================================
# Fill and outputs
# ============================================================================

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

write_db  $stage_dir/7_eco.odb
write_def $stage_dir/7_eco.def
write_verilog -remove_cells [concat $tap_master $fill_cells] $stage_dir/7_eco.v
