# ----------------------------------------------------------------------------
# clock_report.tcl: register clock arrivals of a layout
# ----------------------------------------------------------------------------

# ============================================================================
# Views
# ============================================================================

read_lef $::env(SDM_TECH_LEF)
foreach lef [concat $::env(SDM_CELL_LEFS) $::env(SDM_MACRO_LEFS)] {
  read_lef $lef
}
set corner $::env(CLOCK_CORNER)
set cell_libs [expr {$corner eq "fast" ? $::env(SDM_FAST_LIBS) : $::env(SDM_SLOW_LIBS)}]
foreach lib [concat $cell_libs $::env(SDM_MACRO_LIBS)] {
  read_liberty $lib
}
read_def $::env(CLOCK_DEF)

# ============================================================================
# Constraints and parasitics
# ============================================================================

set clk_period $::env(CLOCK_PERIOD)
read_sdc constraints/sdm_func.sdc
set_propagated_clock [all_clocks]

set block  [ord::get_db_block]
set report [open $::env(CLOCK_REPORT) w]
puts $report "corner $corner"

if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  puts $annotation
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> missing]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "parasitic annotation not reported"
  }

  # Drivers without a load have no wire, so they are left unannotated.
  # Every other unannotated driver counts, whether or not it has a net.
  set listed 0
  set loaded 0
  set section ""
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $name -> section]} {
      continue
    }
    if {$section ne "unannotated" || $name eq ""} {
      continue
    }
    incr listed
    set port [$block findBTerm $name]
    if {$port ne "NULL"} {
      set net [$port getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr loaded
      }
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "unannotated driver $name not found"
    }
    set net [$pin net]
    if {$net ne "NULL" && $net ne ""
        && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      incr loaded
    }
  }
  if {$listed != $missing} {
    error "$missing unannotated drivers reported, $listed listed"
  }
  puts $report "parasitics spef unannotated $missing partial $partial loaded $loaded"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  puts $report "parasitics estimated"
}

# ============================================================================
# Port registers
# ============================================================================

# scan_en reaches every flop, so it is no port path in this sense.
set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs -no_clocks] { get_full_name $port }] scan_en]
set port_cells {}
foreach cell [concat [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells] \
                     [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
  dict set port_cells [get_full_name $cell] 1
}

# ============================================================================
# Arrivals
# ============================================================================

foreach clock [all_clocks] {
  set name [get_name $clock]

  # Clock pins that hang on the port net itself mean there is no tree.
  set direct 0
  foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
    if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      incr direct
    }
  }
  puts $report [format "clock %s period %.3f direct %d" $name [get_property $clock period] $direct]

  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      continue
    }
    set kind [expr {[dict exists $port_cells [get_full_name $cell]] ? "port" : "core"}]
    puts $report [format "register %s %s %.3f %.3f %s" $name $kind \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [get_full_name $pin]]
  }
}

puts $report "end"
close $report
