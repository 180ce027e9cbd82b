# ----------------------------------------------------------------------------
# scan_stitch.tcl: scan chains by location, one clock each
# ----------------------------------------------------------------------------

# Chains 0 to 6 hold the clk flops and chain 7 the aclk flops. Flops are
# ordered along a serpentine of horizontal bands, and the clk order is cut
# into seven chains of equal length.
proc scan_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc serpentine {flops band_height} {
  set band [ord::microns_to_dbu $band_height]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key [$inst getName] $inst]
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]]
  return [lmap entry $sorted { lindex $entry 3 }]
}

# Each chain ends on a flop with a synchronous reset ($_SDFF* in the
# synthesized names), so that scan_out is known once the block is reset,
# with scan_en low. A chain whose last flop has none swaps it for the
# nearest reset flop of any chain of its clock that ends no chain.
proc end_chains_on_reset_flops {chains} {
  set ends [lmap chain $chains { lindex $chain end }]
  for {set index 0} {$index < [llength $chains]} {incr index} {
    set last [lindex $chains $index end]
    if {[string match {*$_SDFF*} [$last getName]]} {
      continue
    }
    lassign [$last getLocation] x y
    set best {}
    for {set other 0} {$other < [llength $chains]} {incr other} {
      set position 0
      foreach inst [lindex $chains $other] {
        if {[string match {*$_SDFF*} [$inst getName]] && $inst ni $ends} {
          lassign [$inst getLocation] inst_x inst_y
          set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
          if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $other $position]
          }
        }
        incr position
      }
    }
    if {$best eq {}} {
      error "no reset flop left to end scan chain $index on"
    }
    lassign $best distance other position
    set swapped [lindex $chains $other $position]
    lset chains $other $position $last
    lset chains $index end $swapped
    lset ends $index $swapped
  }
  return $chains
}

proc net_of {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

proc stitch_chain {block index flops buffer_master} {
  set previous [net_of $block "scan_in\[$index\]"]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The RTL ties each scan output low; its driver makes way for a buffer
  # from the last flop of the chain.
  set port_net [net_of $block "scan_out\[$index\]"]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      remove_dead_driver $driver
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
}

# Removes a cell whose outputs drive nothing, then any driver that this
# leaves without a load.
proc remove_dead_driver {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
    } elseif {[$iterm isInputSignal]} {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 0 && [[lindex $iterms 0] isOutputSignal]} {
      remove_dead_driver [[lindex $iterms 0] getInst]
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $scan_buffer]

set clk_flops  [scan_flops clk]
set aclk_flops [scan_flops aclk]
foreach inst $aclk_flops {
  if {$inst in $clk_flops} {
    error "[$inst getName] is clocked by both clocks"
  }
}
set all_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr all_flops
  }
}
if {$all_flops != [llength $clk_flops] + [llength $aclk_flops]} {
  error "[expr {$all_flops - [llength $clk_flops] - [llength $aclk_flops]}] scan flops are on neither clock"
}

set ordered [serpentine $clk_flops $scan_band_height]
set length  [expr {([llength $ordered] + $scan_chains_clk - 1) / $scan_chains_clk}]
set chains  {}
for {set chain 0} {$chain < $scan_chains_clk} {incr chain} {
  lappend chains [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
}
set chains [end_chains_on_reset_flops $chains]
for {set chain 0} {$chain < $scan_chains_clk} {incr chain} {
  set members [lindex $chains $chain]
  stitch_chain $block $chain $members $buffer_master
  puts [format "scan chain %d: %5d flops on clk, ending on %s" $chain [llength $members] [[lindex $members end] getName]]
}
set members [lindex [end_chains_on_reset_flops [list [serpentine $aclk_flops $scan_band_height]]] 0]
stitch_chain $block $scan_chains_clk $members $buffer_master
puts [format "scan chain %d: %5d flops on aclk, ending on %s" $scan_chains_clk [llength $members] [[lindex $members end] getName]]
