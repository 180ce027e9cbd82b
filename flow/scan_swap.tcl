# ----------------------------------------------------------------------------
# scan_swap.tcl: replace flip-flops with scan flip-flops
# ----------------------------------------------------------------------------

# ASAP7 has no scan twin of DFFHQN with the same pins, so each flop is
# rebuilt as SDFH of its drive and Vt under its own name. SDFH gives QN
# only, so every scan chain inverts at each stage. Until the chains are
# stitched, SI loops back from the flop's own QN to keep it timed.
set db        [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no net scan_en"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if {[dict get $nets QN] ne "NULL"} {
    [$scan_inst findITerm SI] connect [dict get $nets QN]
  }
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]} {
    puts "not swapped: [$inst getName] ([[$inst getMaster] getName])"
    incr left
  }
}
if {$left} {
  error "$left registers have no scan flip-flop"
}
puts "scan flops: $swapped"
