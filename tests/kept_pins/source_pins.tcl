# ===========================================================================
# source_pins.tcl    pin-order file sourced into an empty outline
# ===========================================================================

# The netlist is read with the kit's cells, the die of the final DEF is
# made again with nothing placed, and the pin-order file is sourced onto
# it. The DEF written here then holds only those pins.
set kit $::env(FLOW_HOME)/platforms/asap7

set handle [open $::env(PINS_FROM_DEF)]
set units 0
set die {}
while {[gets $handle line] >= 0 && ![llength $die]} {
  regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set die [lmap value [list $x0 $y0 $x1 $y1] { expr {double($value) / $units} }]
  }
}
close $handle
if {!$units || ![llength $die]} {
  error "no UNITS and DIEAREA at the head of $::env(PINS_FROM_DEF)"
}
lassign $die x0 y0 x1 y1
set core [list [expr {$x0 + 1.08}] [expr {$y0 + 1.08}] [expr {$x1 - 1.08}] [expr {$y1 - 1.08}]]

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeregfile_64x64 fakeregfile_32x46} {
  read_lef $kit/lef/$macro.lef
}

read_verilog $::env(PINS_NETLIST)
link_design tdma
initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
source $kit/openRoad/make_tracks.tcl

source $::env(PINS_FILE)
write_def $::env(PINS_DEF)
