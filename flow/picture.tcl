# ----------------------------------------------------------------------------
# picture.tcl: layout picture from a DEF
# ----------------------------------------------------------------------------

read_lef $::env(SDM_TECH_LEF)
foreach lef [concat $::env(SDM_CELL_LEFS) $::env(SDM_MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(SDM_PICTURE_DEF)

# Supply straps hidden
set options {}
foreach control {Nets/Power Nets/Ground Layers/M8 Layers/M9 Layers/V8} {
  lappend options -display_option [list $control false]
}
save_image -resolution 0.4 {*}$options $::env(SDM_PICTURE)
