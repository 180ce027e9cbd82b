# ----------------------------------------------------------------------------
# cts.tcl: clock trees and macro clocks of sdm
# ----------------------------------------------------------------------------

source flow/common.tcl
load_stage 3_place

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
set_dont_use $::env(SDM_DONT_USE)
set block [ord::get_db_block]

# ============================================================================
# Macro clock pins
# ============================================================================

# The tree builder would give the macros a tree of their own, balanced
# apart from the flops. Their clock pins are taken off clk here and hung on
# the register tree afterwards, so that macros and flops share one tree.
set clock_net [[$block findBTerm clk] getNet]
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clock_pins $iterm
  }
}
foreach iterm $macro_clock_pins {
  $iterm disconnect
}
puts "macro clock pins taken off clk: [llength $macro_clock_pins]"

# ============================================================================
# Clock trees
# ============================================================================

clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers {*}$cts_tool_options

# ============================================================================
# Macros on the register tree
# ============================================================================

# Each macro clock pin loads 25 fF, as much as fifty flops, so every macro
# gets a buffer of its own. That buffer drives more load over a longer wire
# than a leaf buffer does, so it hangs macro_clock_levels above the flops
# of the nearest leaf, one level higher than a leaf, which brings the macros
# to about the flops' mean arrival. A leaf qualifies when buffers alone lead
# from the clk port to it, without a clock gate or an inversion.
proc ungated_from {net port_net} {
  while {$net ne $port_net} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

set leaf_buffers {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {![dict exists $leaf_buffers [$driver getName]] && [string match BUF* [[$driver getMaster] getName]] \
          && [ungated_from $net $clock_net]} {
        dict set leaf_buffers [$driver getName] $driver
      }
    }
  }
}
if {![dict size $leaf_buffers]} {
  error "clk has no ungated leaf buffer to hang the macros on"
}
puts "ungated leaf buffers of clk: [dict size $leaf_buffers]"

set macro_buffer_master [[ord::get_db] findMaster $cts_macro_buffer]
set pins_of {}
foreach iterm $macro_clock_pins {
  dict lappend pins_of [[$iterm getInst] getName] $iterm
}
set index 0
dict for {name iterms} $pins_of {
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set best {}
  dict for {leaf_name leaf} $leaf_buffers {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $leaf]
    }
  }
  lassign $best distance leaf
  set parent [[$leaf findITerm A] getNet]
  for {set level 1} {$level < $macro_clock_levels && $parent ne $clock_net} {incr level} {
    foreach iterm [$parent getITerms] {
      if {[$iterm isOutputSignal]} {
        set parent [[[$iterm getInst] findITerm A] getNet]
      }
    }
  }

  set buffer [odb::dbInst_create $block $macro_buffer_master macro_clock_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  puts [format "%-40s on %-24s above %-24s %6.1f um away" $name [$parent getName] [$leaf getName] \
    [ord::dbu_to_microns $distance]]
  incr index
}
detailed_placement

global_connect
write_stage 4_1_tree
