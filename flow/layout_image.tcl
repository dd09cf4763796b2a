# ===========================================================================
# layout_image.tcl    picture of a stage's DEF
# ===========================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Cells, macros and pins; wires and the supply mesh would hide them. The
# viewer draws a standard cell only where it spans a few pixels.
set options {}
foreach {control visible} {
  Nets/Signal            false
  Nets/Clock             false
  Nets/Power             false
  Nets/Ground            false
  Layers/M5              false
  Layers/M6              false
  Layers/M7              false
  Layers/M8              false
  Layers/M9              false
  Misc/Instances/Names   false
} {
  lappend options -display_option [list $control $visible]
}
save_image -width 2000 {*}$options $::env(IMAGE_FILE)
