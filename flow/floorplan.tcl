# ===========================================================================
# floorplan.tcl    frozen outline and macro columns
# ===========================================================================

source $::env(LAYOUT_DIR)/util.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# R0 has the pins on the west edge and MY on the east edge, both upright.
proc put_macro {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [um_to_dbu $x] [um_to_dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-32s %-18s %9.3f %9.3f %s" [$inst getName] \
    [[$inst getMaster] getName] $x $y $orient]
}

# Macro origins sit on the M4 track pitch, so their pins meet the tracks.
proc column_top {top inst {gap 0.0}} {
  return [snap_down [expr {$top - $gap - [macro_height $inst]}] 0.048]
}

# ---------------------------------------------------------------------------
# Measured areas
# ---------------------------------------------------------------------------

# Flops count at the size of the scan flops that replace them after the
# floorplan, so that the outline holds the netlist as it is placed.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFF(H|L)QNx([0-9])_ASAP7_75t_(R|L|SL)$} [$master getName] -> edge drive vt]} {
    set master [[ord::get_db] findMaster "SDF${edge}x${drive}_ASAP7_75t_$vt"]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set site {}
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

set queue_ram    [find_macro fakeram7_64x256   u_frontend/u_queue_ram]
set park_ram     [find_macro fakeram_256x64    u_replay/u_park_ram]
set tag_ram      [find_macro fakeram7_64x256   u_xlate/u_tag_ram]
set tracker_ram0 [find_macro fakeram_256x64    u_issuer/u_tracker_ram0]
set data_ram     [find_macro fakeram7_64x256   u_xlate/u_data_ram]
set tracker_ram1 [find_macro fakeram_256x64    u_issuer/u_tracker_ram1]
set hist_rf0     [find_macro fakeregfile_32x46 u_replay/u_hist_rf0]
set hist_rf1     [find_macro fakeregfile_32x46 u_replay/u_hist_rf1]
for {set k 0} {$k < 4} {incr k} {
  set rob0($k)   [find_macro fakeram_256x128   u_issuer/u_rob_s0_b$k]
  set rob1($k)   [find_macro fakeram_256x128   u_issuer/u_rob_s1_b$k]
  set stage0($k) [find_macro fakeregfile_64x64 u_staging/u_stage_rf[expr {2 * $k}]]
  set stage1($k) [find_macro fakeregfile_64x64 u_staging/u_stage_rf[expr {2 * $k + 1}]]
}

# Stacked macros keep ten M4 tracks apart. Abutted, the router put wires to
# the upper macro's lowest pins too close to the lower one.
set stack_gap 0.48

set column_width [macro_width $queue_ram]
set column_height [expr {[macro_height $queue_ram] + [macro_height $park_ram] + $stack_gap}]
set history_width [macro_width $hist_rf0]
set rob_width [macro_width $rob0(0)]
set stage_width [macro_width $stage0(0)]

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# The die of each revision is frozen, so a netlist change moves utilization
# and never the outline. The core is inset by FP_CORE_MARGIN on every side.
set margin [expr {double($::env(FP_CORE_MARGIN))}]
set core_sites [expr {int(round(($::env(FP_DIE_WIDTH) - 2.0 * $margin) / $site_width))}]
set core_rows  [expr {int(round(($::env(FP_DIE_HEIGHT) - 2.0 * $margin) / $row_height))}]

set core_width  [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width   [expr {$core_width + 2.0 * $margin}]
set die_height  [expr {$core_height + 2.0 * $margin}]
set base_die_height $die_height

# The B stepping gives the north strip away. Pins on the south and west edges
# keep the base outline's positions, so pins.tcl reads the base height.
set strip_rows [expr {round($::env(FP_NORTH_STRIP) * $base_die_height / $row_height)}]
set core_rows   [expr {$core_rows - $strip_rows}]
set core_height [expr {$core_rows * $row_height}]
set die_height  [expr {$core_height + 2.0 * $margin}]

# Rows left empty under the north edge of the B stepping's die, so that its
# starting utilization stays near its own target. Pins and macro x positions
# do not depend on them.
set inset_rows  [expr {int($::env(FP_NORTH_INSET_ROWS))}]
set core_rows   [expr {$core_rows - $inset_rows}]
set core_height [expr {$core_rows * $row_height}]
if {$core_height < $column_height + 2.0} {
  error "floorplan: the core of $core_height um leaves no south strip below the macro columns"
}

set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1]

set free_area [expr {$core_width * $core_height - $macro_area}]
puts [format "floorplan: cells %.1f um2 with scan flops, macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, strip %d rows, north inset %d rows" \
  $die_width $die_height $core_width $core_height $strip_rows $inset_rows]
puts [format "floorplan: utilization %.1f%% of the %.1f um2 that the macros leave" \
  [expr {100.0 * $cell_area / $free_area}] $free_area]

# ---------------------------------------------------------------------------
# Column widths
# ---------------------------------------------------------------------------

# Planned channel widths in um, west to east, for the estimated core of 390 um.
# The measured core scales every channel alike.
set planned {
  front_end      20.0
  column_a_b      8.0
  column_b_c     10.0
  column_c_d      8.0
  column_d_slice 12.0
  slice_inner     8.0
  slice_end       8.0
}
set planned_total [expr {[dict get $planned front_end] + [dict get $planned column_a_b] \
  + [dict get $planned column_b_c] + [dict get $planned column_c_d] \
  + [dict get $planned column_d_slice] \
  + 4 * ([dict get $planned slice_inner] + [dict get $planned slice_end])}]
set macro_run [expr {3 * $column_width + $history_width \
  + 4 * (2 * $rob_width + $stage_width)}]
set scale [expr {($core_width - $macro_run) / $planned_total}]
if {$scale <= 0.5} {
  error "floorplan: the core of $core_width um leaves no room for the channels"
}
foreach {name width} $planned {
  set channel($name) [expr {$width * $scale}]
}
puts [format "floorplan: channels at %.3f of the planned widths" $scale]

set ::floorplan_geometry [dict create \
  base_die_height $base_die_height \
  die_width       $die_width \
  die_height      $die_height \
  core_x0         $core_x0 \
  core_x1         $core_x1 \
  core_y0         $core_y0 \
  core_y1         $core_y1]

# ---------------------------------------------------------------------------
# Macro placement
# ---------------------------------------------------------------------------

# Pin edges face the logic: the descriptor queue the front end, column B the
# tracker channel east of it, column C that same channel, the history macros
# their search logic, and each pair of reorder banks the channel between them.
set track 0.048
set x [expr {$core_x0 + $channel(front_end)}]

# Column A: descriptor queue over replay buffer
set y_upper [column_top $core_y1 $queue_ram]
set y_lower [column_top $y_upper $park_ram $stack_gap]
put_macro $queue_ram [snap_near $x $site_width] $y_upper R0
put_macro $park_ram  [snap_near $x $site_width] $y_lower MY
set x [expr {$x + $column_width + $channel(column_a_b)}]

# Column B: translation tags over tracker 0, pins east
set y_upper [column_top $core_y1 $tag_ram]
set y_lower [column_top $y_upper $tracker_ram0 $stack_gap]
put_macro $tag_ram      [snap_near $x $site_width] $y_upper MY
put_macro $tracker_ram0 [snap_near [expr {$x + $column_width - [macro_width $tracker_ram0]}] \
  $site_width] $y_lower MY
set x [expr {$x + $column_width + $channel(column_b_c)}]

# Column C: translation data over tracker 1, pins west
set y_upper [column_top $core_y1 $data_ram]
set y_lower [column_top $y_upper $tracker_ram1 $stack_gap]
put_macro $data_ram     [snap_near $x $site_width] $y_upper R0
put_macro $tracker_ram1 [snap_near $x $site_width] $y_lower R0
set x [expr {$x + $column_width + $channel(column_c_d)}]

# Column D: both history macros, pins east
set y_upper [column_top $core_y1 $hist_rf0]
set y_lower [column_top $y_upper $hist_rf1 $stack_gap]
put_macro $hist_rf0 [snap_near $x $site_width] $y_upper MY
put_macro $hist_rf1 [snap_near $x $site_width] $y_lower MY
set x [expr {$x + $history_width + $channel(column_d_slice)}]

# Slices: slice k holds line bits 128k+127 to 128k
set rob_height   [macro_height $rob0(0)]
set stage_height [macro_height $stage0(0)]
set y_rob   [snap_near [expr {$core_y0 + ($core_height - $rob_height) / 2.0}] $track]
set y_stage [snap_near [expr {$core_y0 + ($core_height - 2.0 * $stage_height - $stack_gap) / 2.0}] $track]
for {set k 0} {$k < 4} {incr k} {
  put_macro $rob0($k) [snap_near $x $site_width] $y_rob MY
  set x [expr {$x + $rob_width + $channel(slice_inner)}]
  put_macro $rob1($k) [snap_near $x $site_width] $y_rob R0
  set x [expr {$x + $rob_width}]

  # The staging stack abuts the reorder bank, so it is snapped away from it.
  set stage_x [snap_up [dbu_to_um [[$rob1($k) getBBox] xMax]] $site_width]
  put_macro $stage1($k) $stage_x $y_stage MY
  put_macro $stage0($k) $stage_x [snap_up [expr {$y_stage + $stage_height + $stack_gap}] $track] MY
  set x [expr {$x + $stage_width + $channel(slice_end)}]
}
