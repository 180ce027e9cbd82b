# ----------------------------------------------------------------------------
# pins.tcl: pin sides of sdm
# ----------------------------------------------------------------------------

proc port_names {patterns} {
  return [lmap port [get_ports $patterns] { get_full_name $port }]
}

# Outline of all placed instances of one master, in microns.
proc macro_box {master_name} {
  set box {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set bbox [$inst getBBox]
    set edges [lmap value [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] { ord::dbu_to_microns $value }]
    if {$box eq {}} {
      set box $edges
    } else {
      lassign $box x0 y0 x1 y1
      lassign $edges a0 b0 a1 b1
      set box [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
    }
  }
  return $box
}

set die     [[ord::get_db_block] getDieArea]
set die_urx [ord::dbu_to_microns [$die xMax]]
set die_ury [ord::dbu_to_microns [$die yMax]]
lassign [macro_box $bank_master]  array_llx array_lly array_urx array_ury
lassign [macro_box $store_master] store_llx store_lly store_urx store_ury

# West: equalizer in and slicer error out
set_io_pin_constraint -region left:* -pin_names [port_names {eq_* err_*}]

# East: LLRs beside the bank array, decoded bits north of it
set_io_pin_constraint -region right:[format {%.3f-%.3f} $array_lly $array_ury] \
  -pin_names [port_names {dec_llr_*}]
set_io_pin_constraint -region right:[format {%.3f-%.3f} $array_ury [expr {$die_ury - $pin_corner_gap}]] \
  -pin_names [port_names {dec_bit_*}]

# North: PCS labels, east of the candidate store
set_io_pin_constraint -region top:[format {%.3f-%.3f} $store_urx [expr {$die_urx - $pin_corner_gap}]] \
  -pin_names [port_names {pcs_*}]

# South: AXI, scan, clocks and resets
set_io_pin_constraint -region bottom:* -pin_names [port_names {s_axi_* scan_* clk aclk rst_n aresetn}]

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -corner_avoidance $pin_corner_gap
