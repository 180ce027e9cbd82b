# ----------------------------------------------------------------------------
# common.tcl: views, constraints and stage outputs of sdm
# ----------------------------------------------------------------------------

source flow/settings.tcl

# ============================================================================
# Views
# ============================================================================

read_lef $::env(SDM_TECH_LEF)
foreach lef [concat $::env(SDM_CELL_LEFS) $::env(SDM_MACRO_LEFS)] {
  read_lef $lef
}

# One corner by default. Stages from the tree on load both, so that hold is
# repaired at FF while setup is repaired at SS.
set corners slow
if {[info exists ::env(SDM_CORNERS)]} {
  set corners $::env(SDM_CORNERS)
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set cell_libs [expr {$corner eq "fast" ? $::env(SDM_FAST_LIBS) : $::env(SDM_SLOW_LIBS)}]
  foreach lib [concat $cell_libs $::env(SDM_MACRO_LIBS)] {
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $lib
    } else {
      read_liberty $lib
    }
  }
}

# Settings and options that only the layout tool in use has
set cts_tool_options {}
if {[info exists ::env(SDM_LAYOUT_HOOK)]} {
  source $::env(SDM_LAYOUT_HOOK)
}

# The ECO period is the same SDC with another clk_period.
if {[info exists ::env(SDM_CLK_PERIOD)]} {
  set clk_period $::env(SDM_CLK_PERIOD)
}

# ============================================================================
# Stage helpers
# ============================================================================

# Reads one SDC and stops on any warning, so that a constraint which matches
# nothing ends the run instead of leaving paths untimed.
proc read_constraints {sdc} {
  with_output_to_variable sdc_log { read_sdc $sdc }
  puts -nonewline $sdc_log
  if {[string match -nocase "*warning*" $sdc_log] || [string match -nocase "*error*" $sdc_log]} {
    error "$sdc: constraints did not read cleanly"
  }
  if {![check_setup -verbose]} {
    error "$sdc: check_setup found unconstrained or unclocked paths"
  }
}

# From the clock tree on, the port budgets count from the registers' mean
# clock arrival, which the constraints read only with clock_tree_built set.
proc load_stage {stage} {
  read_db $::stage_dir/$stage.odb
  if {[scan $stage %d] >= 4} {
    set ::clock_tree_built 1
  }
  read_constraints $::env(SDM_SDC)
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
}

proc write_stage {stage} {
  write_db  $::stage_dir/$stage.odb
  write_def $::stage_dir/$stage.def
}

proc check_supplies {args} {
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
}

set stage_dir $::env(SDM_STAGE_DIR)
