# ----------------------------------------------------------------------------
# round2.tcl: functional ECO of release 1.1 on the 1.2 GHz database
# ----------------------------------------------------------------------------

source flow/common.tcl

read_db $::env(SDM_ECO_DB)
set ::clock_tree_built 1
read_constraints $::env(SDM_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
set_dont_use $::env(SDM_DONT_USE)
set db [ord::get_db]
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
# Clock network
# ============================================================================

# The tree is frozen. Each sink is keyed by the port or clock gate that
# clocks it through buffers alone, so that a new register can hang on a
# leaf net of its own gate.
set clock_nets {}
set clock_cells {}
set sink_root {}
set pending {}
foreach port {clk aclk} {
  lappend pending [list [[$block findBTerm $port] getNet] $port]
}
while {[llength $pending]} {
  lassign [lindex $pending 0] net root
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
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      dict set sink_root [$inst getName] $root
      dict set clock_cells [$inst getName] $inst
      lappend pending [list [[$inst findITerm GCLK] getNet] [$inst getName]]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      dict set clock_cells [$inst getName] $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] $root]
        }
      }
    } else {
      dict set sink_root [$inst getName] $root
    }
  }
}
# The first round left the tree marked. The patch moves gate enables and
# hangs new registers on leaf nets, so the marks return after that.
foreach net [dict values $clock_nets] {
  $net setDoNotTouch 0
}
foreach inst [dict values $clock_cells] {
  $inst setDoNotTouch 0
}
puts "frozen clock network: [dict size $clock_nets] nets, [dict size $clock_cells] cells, [dict size $sink_root] sinks"

# ============================================================================
# Patch
# ============================================================================

remove_fillers
global_route -start_incremental

namespace eval eco2 {
  variable isolation
  array set isolation {}
  variable cells {}
  variable registers {}
  variable clocks {}
}

proc eco2::inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc eco2::iterm {name pin} {
  set iterm [[eco2::inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $name/$pin"
  }
  return $iterm
}

proc eco2::cell {name master} {
  set lib_master [$::db findMaster $master]
  if {$lib_master eq "NULL"} {
    error "no master $master"
  }
  if {[$::block findInst $name] ne "NULL"} {
    error "instance $name exists already"
  }
  lappend eco2::cells [odb::dbInst_create $::block $lib_master $name]
}

proc eco2::register {name master} {
  eco2::cell $name $master
  lappend eco2::registers [eco2::inst $name]
}

proc eco2::net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  return [odb::dbNet_create $::block $name]
}

proc eco2::connect {name pin net} {
  [eco2::iterm $name $pin] connect [$::block findNet $net]
}

# New loads on a start net sit behind one buffer of their own, so that the
# start net's timing and its driver's size stay as they were.
proc eco2::isolated {net} {
  variable isolation
  set name [$net getName]
  if {![info exists isolation($name)]} {
    set buffer eco2_iso_[array size isolation]
    eco2::cell $buffer BUFx2_ASAP7_75t_SL
    set output [eco2::net ${buffer}_net]
    [eco2::iterm $buffer A] connect $net
    [eco2::iterm $buffer Y] connect $output
    set isolation($name) $output
  }
  return $isolation($name)
}

# An input port with a buffer of its own is read after the buffer.
proc eco2::connect_port {name pin port} {
  set net [[$::block findBTerm $port] getNet]
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[regexp {^BUF} [[$buffer getMaster] getName]]} {
      set net [[$buffer findITerm Y] getNet]
    }
  }
  [eco2::iterm $name $pin] connect [eco2::isolated $net]
}

proc eco2::connect_pin {name pin source source_pin} {
  set net [[eco2::iterm $source $source_pin] getNet]
  if {$net eq "NULL"} {
    error "pin $source/$source_pin drives no net"
  }
  [eco2::iterm $name $pin] connect [eco2::isolated $net]
}

proc eco2::disconnect {name pin} {
  [eco2::iterm $name $pin] disconnect
}

proc eco2::clock {name root} {
  dict set eco2::clocks $name $root
}

source $::env(SDM_ECO_PATCH)
puts "patch: [llength $eco2::cells] cells added, [llength $eco2::registers] of them scan flip-flops"

# ============================================================================
# Dead logic
# ============================================================================

# Cells whose outputs no longer reach a load are removed, repeatedly, since
# the old cones of the patched registers now drive nothing.
set removed {}
set dead_nets {}
while {1} {
  set dead {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst isDoNotTouch] || [dict exists $clock_cells [$inst getName]]} {
      continue
    }
    if {[regexp {^(TAPCELL|DFF|SDF|ICG|DHL|DLL)} [$master getName]]} {
      continue
    }
    set outputs 0
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        set loaded 1
      }
    }
    if {$outputs && !$loaded} {
      lappend dead $inst
    }
  }
  if {![llength $dead]} {
    break
  }
  foreach inst $dead {
    lappend removed [$inst getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set dead_nets [$net getName] 1
      }
    }
    odb::dbInst_destroy $inst
  }
}
set nets_removed 0
foreach name [dict keys $dead_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    incr nets_removed
  }
}
puts "dead logic: [llength $removed] cells and $nets_removed nets removed"

# ============================================================================
# First places
# ============================================================================

# Each new cell starts at the mean place of the placed cells it shares nets
# with, clock and wide nets aside, until every new cell has a place.
proc neighbour_mean {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL} || [dict exists $::clock_nets [$net getName]]} {
      continue
    }
    if {[llength [$net getITerms]] > 24} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![$neighbour isPlaced]} {
        continue
      }
      lassign [$neighbour getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {!$count} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set unplaced $eco2::cells
for {set pass 0} {$pass < 20 && [llength $unplaced]} {incr pass} {
  set left {}
  set spots {}
  foreach inst $unplaced {
    set spot [neighbour_mean $inst]
    if {$spot eq {}} {
      lappend left $inst
    } else {
      lappend spots $inst $spot
    }
  }
  foreach {inst spot} $spots {
    $inst setLocation {*}$spot
    $inst setPlacementStatus PLACED
  }
  set unplaced $left
}
if {[llength $unplaced]} {
  error "[llength $unplaced] new cells have no placed neighbour"
}

# ============================================================================
# Clocks of new registers
# ============================================================================

# A new register or gate hangs on the leaf net of a sink that the same port
# or gate clocks, so the tree itself is not changed. The sink is the one
# whose name shares the longest start with the new cell's, which is its
# neighbour in the RTL and so sits on the same branch of the tree, and the
# nearest one among those.
proc shared_start {first second} {
  set length 0
  set limit [expr {min([string length $first], [string length $second])}]
  while {$length < $limit && [string index $first $length] eq [string index $second $length]} {
    incr length
  }
  return $length
}

proc nearest_sink {inst root} {
  lassign [$inst getLocation] x y
  set gate [regexp {^ICG} [[$inst getMaster] getName]]
  set name [$inst getName]
  set best {}
  dict for {sink_name sink_root} $::sink_root {
    if {$sink_root ne $root} {
      continue
    }
    set sink [$::block findInst $sink_name]
    if {[regexp {^ICG} [[$sink getMaster] getName]] != $gate || [$sink findITerm CLK] eq "NULL"} {
      continue
    }
    lassign [$sink getLocation] sink_x sink_y
    set key [list [expr {-[shared_start $name $sink_name]}] [expr {abs($sink_x - $x) + abs($sink_y - $y)}]]
    if {$best eq {} || [lindex $key 0] < [lindex $best 0] ||
        ([lindex $key 0] == [lindex $best 0] && [lindex $key 1] < [lindex $best 1])} {
      set best [list {*}$key $sink]
    }
  }
  if {$best eq {}} {
    error "no sink of $root beside $name"
  }
  return [lindex $best 2]
}

dict for {name root} $eco2::clocks {
  set inst [eco2::inst $name]
  set gate [$block findInst $root]
  if {$gate ne "NULL" && [lsearch -exact $eco2::cells $gate] >= 0} {
    set net [[$gate findITerm GCLK] getNet]
    puts "clock of $name: gate $root, new"
  } else {
    set sink [nearest_sink $inst $root]
    set net [[$sink findITerm CLK] getNet]
    puts "clock of $name: leaf net [$net getName] of $root, beside [$sink getName]"
  }
  [$inst findITerm CLK] connect $net
}

# A new gate takes the master of the gate beside it and stands among the
# registers it clocks, so that their arrival matches their neighbours'.
foreach inst $eco2::cells {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    set sink [$iterm getInst]
    if {$sink ne $inst} {
      lassign [$sink getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count} {
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  }
  set beside [nearest_sink $inst [dict get $eco2::clocks [$inst getName]]]
  $inst swapMaster [$beside getMaster]
  puts "gate [$inst getName]: [[$inst getMaster] getName] as [$beside getName], $count registers"
}

# ============================================================================
# Scan
# ============================================================================

# Each new flip-flop goes into the chain of its clock just ahead of the
# nearest flip-flop of the same clock, which keeps every chain's end.
proc clock_port_of {name} {
  set root [dict get $::sink_root $name]
  while {![regexp {^(clk|aclk)$} $root]} {
    set root [dict get $::sink_root $root]
  }
  return $root
}

set stitched 0
set scan_links {}
foreach inst $eco2::registers {
  set name [$inst getName]
  set root [dict get $eco2::clocks $name]
  if {[$block findInst $root] ne "NULL" && [lsearch -exact $eco2::cells [$block findInst $root]] >= 0} {
    set root [dict get $eco2::clocks $root]
  }
  while {![regexp {^(clk|aclk)$} $root]} {
    set root [dict get $sink_root $root]
  }
  lassign [$inst getLocation] x y
  set best {}
  dict for {sink_name sink_root_name} $sink_root {
    set sink [$block findInst $sink_name]
    if {![string match SDFH* [[$sink getMaster] getName]] || [clock_port_of $sink_name] ne $root} {
      continue
    }
    lassign [$sink getLocation] sink_x sink_y
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $sink]
    }
  }
  set next [lindex $best 1]
  set scan_net [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$inst findITerm SI] connect $scan_net
  [$inst findITerm SE] connect [[$next findITerm SE] getNet]
  set output [[$inst findITerm QN] getNet]
  [$next findITerm SI] connect $output
  puts "scan: $name ahead of [$next getName] on $root"
  dict set sink_root $name $root
  lappend scan_links $inst $next
  incr stitched
}
puts "scan flip-flops stitched: $stitched"

# Each new scan link gets one hold buffer ahead of its SI pin. The round
# times new wires by estimate, and sign-off read a new link 1.7 ps below
# the round's hold margin without it.
set scan_buffers 0
foreach flop [lsort -unique $scan_links] {
  set pin [$flop findITerm SI]
  set net [$pin getNet]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] eco2_scan_$scan_buffers]
  set buffered [odb::dbNet_create $block eco2_scan_${scan_buffers}_net]
  $pin disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  $pin connect $buffered
  $buffer setLocation {*}[$flop getLocation]
  $buffer setPlacementStatus PLACED
  incr scan_buffers
}
puts "scan links buffered for hold: $scan_buffers"

foreach net [dict values $clock_nets] {
  $net setDoNotTouch 1
}
foreach inst [dict values $clock_cells] {
  $inst setDoNotTouch 1
}

# ============================================================================
# Legalization
# ============================================================================

# Start cells are locked, so that only the new cells find legal sites.
proc lock_start_cells {} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_cells $name]} {
      lassign [dict get $::start_cells $name] master location status
      if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] && $status eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  return $locked
}

proc legalize {} {
  set locked [lock_start_cells]
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# The copied logic was sized by synthesis for the 1.15 GHz netlist, mostly
# in RVT. It starts in SLVT here, and repair sizes it from there.
set swapped 0
foreach inst $eco2::cells {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF|ICG|TIE)} $master] || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem]} {
    continue
  }
  set fast [$db findMaster ${stem}SL]
  if {$fast ne "NULL"} {
    $inst swapMaster $fast
    incr swapped
  }
}
puts "new cells in SLVT: $swapped"

legalize

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
write_db $stage_dir/8_eco_placed.odb
if {[info exists ::env(SDM_ECO_STOP)] && $::env(SDM_ECO_STOP) eq "placed"} {
  exit
}

# ============================================================================
# Repair
# ============================================================================

# As in the first round: one buffer ahead of each end under the hold
# margin, then setup repair by sizes and buffers with the clock sinks left
# alone, then the remaining hold and design rules.
set hold_buffer BUFx2_ASAP7_75t_R
set hold_ends {}
foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1] {
  puts [format "hold end %s, slack %s ps" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  lappend hold_ends [get_full_name [get_property $path endpoint]]
}
set padded 0
foreach pin $hold_ends {
  insert_buffer -buffer_cell $hold_buffer -load_pins [get_pins $pin] -buffer_name eco2_hold_$padded -net_name eco2_hold_$padded
  incr padded
}
puts "ends padded for hold: $padded"

# Setup repair sizes and buffers with the clock sinks left alone, as in the
# first round. Start cells may change size in place; any that legalization
# moves are listed in the round's account.
set setup_margin_eco 10.0
foreach name [dict keys $sink_root] {
  [$block findInst $name] setDoNotTouch 1
}
repair_design
repair_timing -setup -setup_margin $setup_margin_eco -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
  -skip_last_gasp
foreach name [dict keys $sink_root] {
  [$block findInst $name] setDoNotTouch 0
}
repair_timing -hold -hold_margin 0.0

legalize

report_worst_slack -max
report_tns -max
report_worst_slack -min

# ============================================================================
# Changed nets
# ============================================================================

# A net whose pins were added, moved, resized or taken away loses its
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

global_route -end_incremental -congestion_report_file $stage_dir/8_eco_congestion.rpt

# ============================================================================
# Detailed route
# ============================================================================

detailed_route -output_drc $stage_dir/8_eco_drc.rpt
check_antennas

# ============================================================================
# Fill and outputs
# ============================================================================

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# The round's own account of cells: added, removed, resized and moved
set added 0
set resized {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master] || [regexp {^FILLER} $name]} {
    continue
  }
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] start_master location
  if {$master ne $start_master} {
    lappend resized $name
  }
  if {$location ne [$inst getLocation]} {
    lappend moved $name
  }
}
set account [open $stage_dir/8_eco_cells.txt w]
puts $account "added $added"
puts $account "removed [llength $removed]"
puts $account "resized [llength $resized]"
puts $account "moved [llength $moved]"
puts $account "rerouted $rerouted"
foreach name $removed {
  puts $account "removed: $name"
}
foreach name $moved {
  puts $account "moved: $name"
}
close $account
puts "cells: $added added, [llength $removed] removed, [llength $resized] resized, [llength $moved] moved"

write_db  $stage_dir/8_eco.odb
write_def $stage_dir/8_eco.def
write_verilog -remove_cells [concat $tap_master $fill_cells] $stage_dir/8_eco.v
