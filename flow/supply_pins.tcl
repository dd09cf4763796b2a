# ===========================================================================
# supply_pins.tcl    macro straps taken out of the supply pins
# ===========================================================================

# Where a macro column reaches the north die edge, the macro grid's M5
# straps end on it and the grid generator adds them to the VDD and VSS
# pins. The chip connects to the M9 straps, so each pin is written again
# without its M5 shapes, and those straps stay as wires.
set block [ord::get_db_block]
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  set kept 0
  set removed 0
  foreach bpin [$bterm getBPins] {
    set shapes {}
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M5"} {
        lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        incr removed
      }
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    if {[llength $shapes] > 0} {
      set new_pin [odb::dbBPin_create $bterm]
      foreach shape $shapes {
        odb::dbBox_create $new_pin {*}$shape
        incr kept
      }
      $new_pin setPlacementStatus $status
    }
  }
  puts "supply_pins: $net_name keeps $kept shapes, $removed on M5 taken out"
}
