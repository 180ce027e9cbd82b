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
set corner slow
if {[info exists ::env(SDM_CORNER)]} {
  set corner $::env(SDM_CORNER)
}
set cell_libs [expr {$corner eq "fast" ? $::env(SDM_FAST_LIBS) : $::env(SDM_SLOW_LIBS)}]
foreach lib [concat $cell_libs $::env(SDM_MACRO_LIBS)] {
  read_liberty $lib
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

proc load_stage {stage} {
  read_db $::stage_dir/$stage.odb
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
