# ===========================================================================
# tapcell.tcl    row cutting, taps and endcaps, channel rows included
# ===========================================================================

source $::env(LAYOUT_DIR)/util.tcl

set tap_distance 25.0

tapcell \
  -distance $tap_distance \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# ---------------------------------------------------------------------------
# Channel rows
# ---------------------------------------------------------------------------

# Rows in the narrow channels between macros can be left without a tap, and
# the well rule then fails for every cell in them. Each row gets a tap at
# least every two tap distances, and within one tap distance of its ends.
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_width [dbu_to_um [$master getWidth]]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    continue
  }
  set box [$inst getBBox]
  lappend taps_at([$box yMin]) [dbu_to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
}

set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_x0 [dbu_to_um [$box xMin]]
  set row_x1 [dbu_to_um [$box xMax]]
  set site_width [dbu_to_um [[$row getSite] getWidth]]
  set centres {}
  if {[info exists taps_at([$box yMin])]} {
    foreach centre $taps_at([$box yMin]) {
      if {$centre >= $row_x0 && $centre <= $row_x1} {
        lappend centres $centre
      }
    }
  }
  lappend centres [expr {$row_x1 + 2.0 * $tap_distance}]

  set covered $row_x0
  foreach centre [lsort -real $centres] {
    while {$centre - $tap_distance > $covered && $covered < $row_x1} {
      set x [expr {min($covered + $tap_distance, $row_x1) - $tap_width / 2.0}]
      set x [expr {max($row_x0, min($x, $row_x1 - $tap_width))}]
      set x [expr {$row_x0 + [snap_down [expr {$x - $row_x0}] $site_width]}]
      set tap [odb::dbInst_create $block $master "TAP_CHANNEL_$added"]
      $tap setOrient [$row getOrient]
      $tap setLocation [um_to_dbu $x] [$box yMin]
      $tap setPlacementStatus FIRM
      incr added
      set covered [expr {$x + $tap_width / 2.0 + $tap_distance}]
    }
    set covered [expr {max($covered, $centre + $tap_distance)}]
  }
}
puts "tapcell: $added taps added in rows that the tap command left short"
