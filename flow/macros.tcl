# ----------------------------------------------------------------------------
# macros.tcl: interleaver banks and candidate store placement
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {um} {
  return [ord::microns_to_dbu $um]
}

# Instances of one master, in the order of their names (bank 0 first).
proc macros_of {master_name expected} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {[llength $found] != $expected} {
    error "$master_name: found [llength $found] instances, expected $expected"
  }
  return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}

proc snap {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

set core           [$block getCoreArea]
set core_llx       [um [$core xMin]]
set core_lly       [um [$core yMin]]
set core_urx       [um [$core xMax]]
set core_ury       [um [$core yMax]]

# ============================================================================
# Interleaver banks
# ============================================================================

# Columns stand in pairs around a channel. The west column of a pair is
# mirrored (MY) so that its pin edge faces east, and the east column stands
# in R0. The array is flush with the east edge and centred in y.
set banks          [macros_of $bank_master 16]
set bank_view      [[lindex $banks 0] getMaster]
set bank_width     [um [$bank_view getWidth]]
set bank_height    [um [$bank_view getHeight]]
set bank_rows      [expr {16 / $bank_columns}]
set bank_pairs     [expr {$bank_columns / 2}]
set pair_width     [expr {2 * $bank_width + $bank_channel}]

set array_width    [expr {$bank_pairs * $pair_width}]
set array_height   [expr {$bank_rows * $bank_height}]
set array_llx      [snap [expr {$core_urx - $array_width}] $core_llx $site_width]
set array_lly      [snap [expr {$core_lly + ($core_ury - $core_lly - $array_height) / 2}] $core_lly $row_height]
set array_urx      [expr {$array_llx + $array_width}]
set array_ury      [expr {$array_lly + $array_height}]

# Each channel is kept as the macros that wall it in, and its mouths are
# cut once the macros stand where place_macro snapped them.
set channel_walls {}
set channel_ends  {}
for {set pair 0} {$pair < $bank_pairs} {incr pair} {
  dict set channel_ends bank$pair both
}

set index 0
foreach inst $banks {
  set column [expr {$index / $bank_rows}]
  set row    [expr {$index % $bank_rows}]
  set pair   [expr {$column / 2}]
  set side   [expr {$column % 2}]
  set x [expr {$array_llx + $pair * $pair_width + $side * ($bank_width + $bank_channel)}]
  set y [expr {$array_lly + $row * $bank_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [expr {$side ? "R0" : "MY"}]
  dict lappend channel_walls bank$pair $inst
  incr index
}

# ============================================================================
# Candidate store
# ============================================================================

# Two face-to-face pairs along the north edge, west of the banks and clear
# of their x range, with the packer and read muxes in each channel.
set stores         [macros_of $store_master 4]
set store_view     [[lindex $stores 0] getMaster]
set store_width    [um [$store_view getWidth]]
set store_height   [um [$store_view getHeight]]
set store_pair     [expr {2 * $store_width + $store_channel}]

set store_urx      [expr {$array_llx - $group_gap}]
set store_llx      [snap [expr {$store_urx - 2 * $store_pair}] $core_llx $site_width]
set store_lly      [snap [expr {$core_ury - $store_height}] $core_lly $row_height]
if {$store_llx < $core_llx} {
  error "candidate store does not fit west of the banks"
}

set index 0
foreach inst $stores {
  set pair [expr {$index / 2}]
  set side [expr {$index % 2}]
  set x [expr {$store_llx + $pair * $store_pair + $side * ($store_width + $store_channel)}]
  place_macro -macro_name [$inst getName] -location [list $x $store_lly] -orientation [expr {$side ? "R0" : "MY"}]
  dict set channel_ends store$pair south
  dict lappend channel_walls store$pair $inst
  incr index
}

foreach inst [concat $banks $stores] {
  $inst setPlacementStatus FIRM
}

# ============================================================================
# Channel mouths
# ============================================================================

# Soft blockages keep the global placer out of the ends of each channel,
# where the routes into it would otherwise overflow.
dict for {channel walls} $channel_walls {
  set facing_east {}
  set facing_west {}
  set lly {}
  set ury {}
  foreach inst $walls {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
      lappend facing_east [$box xMax]
    } else {
      lappend facing_west [$box xMin]
    }
    lappend lly [$box yMin]
    lappend ury [$box yMax]
  }
  set x0 [tcl::mathfunc::max {*}$facing_east]
  set x1 [tcl::mathfunc::min {*}$facing_west]
  set y0 [tcl::mathfunc::min {*}$lly]
  set y1 [tcl::mathfunc::max {*}$ury]
  set depth [dbu $mouth_depth]
  set boxes [list [list $y0 [expr {$y0 + $depth}]]]
  if {[dict get $channel_ends $channel] eq "both"} {
    lappend boxes [list [expr {$y1 - $depth}] $y1]
  }
  foreach box $boxes {
    set blockage [odb::dbBlockage_create $block $x0 [lindex $box 0] $x1 [lindex $box 1]]
    $blockage setSoft
  }
}

# ============================================================================
# Checks
# ============================================================================

set placed [concat $banks $stores]
foreach inst $placed {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    error "[$inst getName] has orientation [$inst getOrient]"
  }
}
for {set i 0} {$i < [llength $placed]} {incr i} {
  set a [[lindex $placed $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $placed]} {incr j} {
    set b [[lindex $placed $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      error "[[lindex $placed $i] getName] overlaps [[lindex $placed $j] getName]"
    }
  }
}

puts [format "bank array:       %.3f %.3f %.3f %.3f" $array_llx $array_lly $array_urx $array_ury]
puts [format "candidate store:  %.3f %.3f %.3f %.3f" $store_llx $store_lly [expr {$store_llx + 2 * $store_pair}] $core_ury]
