# ===========================================================================
# clock_trunk.tcl    balanced dma_clk trunk along the long axis
# ===========================================================================

source $::env(LAYOUT_DIR)/util.tcl

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Trunk geometry
# ---------------------------------------------------------------------------

# A binary tree of buffers along the core's middle row: the root in the
# middle, each level halving the span, the last level the taps. Every
# branch of one level has the same wire length and load, so the taps see
# the same delay from the port.
set clock_port [$block findBTerm $::env(CLOCK_TRUNK_PORT)]
set port_net   [$clock_port getNet]
set levels     [expr {int($::env(CLOCK_TRUNK_LEVELS))}]
set core       [$block getCoreArea]
set core_x0    [$core xMin]
set core_width [expr {[$core xMax] - [$core xMin]}]
set trunk_y    [expr {([$core yMin] + [$core yMax]) / 2}]
set masters    $::env(CLOCK_TRUNK_BUFFERS)
if {[llength $masters] != $levels + 1} {
  error "clock_trunk: [llength $masters] buffer cells given for [expr {$levels + 1}] levels"
}

# ---------------------------------------------------------------------------
# Sinks by tap
# ---------------------------------------------------------------------------

set sinks {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}
set taps [expr {1 << $levels}]
set tap_width [expr {$core_width / double($taps)}]
for {set tap 0} {$tap < $taps} {incr tap} {
  set tap_sinks($tap) {}
}
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  set tap [expr {int(($x - $core_x0) / $tap_width)}]
  set tap [expr {max(0, min($taps - 1, $tap))}]
  lappend tap_sinks($tap) $iterm
}

# ---------------------------------------------------------------------------
# Buffers, root first
# ---------------------------------------------------------------------------

proc trunk_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {round($x - $width / 2)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $net
}

foreach iterm $sinks {
  $iterm disconnect
}
set level_nets [list [trunk_buffer clock_trunk_0_0 [lindex $masters 0] \
  [expr {$core_x0 + $core_width / 2}] $trunk_y $port_net]]
set inner_nets {}
for {set level 1} {$level <= $levels} {incr level} {
  lappend inner_nets {*}$level_nets
  set count [expr {1 << $level}]
  set next {}
  for {set index 0} {$index < $count} {incr index} {
    set x [expr {$core_x0 + (2 * $index + 1) * $core_width / (2.0 * $count)}]
    set parent [lindex $level_nets [expr {$index / 2}]]
    lappend next [trunk_buffer clock_trunk_${level}_$index [lindex $masters $level] $x $trunk_y $parent]
  }
  set level_nets $next
}

for {set tap 0} {$tap < $taps} {incr tap} {
  set net [lindex $level_nets $tap]
  foreach iterm $tap_sinks($tap) {
    $iterm connect $net
  }
  puts [format "clock_trunk: tap %d at x %.1f um, %d sinks" $tap \
    [dbu_to_um [expr {$core_x0 + (2 * $tap + 1) * $core_width / (2.0 * $taps)}]] \
    [llength $tap_sinks($tap)]]
}

# ---------------------------------------------------------------------------
# Legal places, then kept
# ---------------------------------------------------------------------------

# The tree builder and the repairs leave the trunk's buffers and inner nets
# as they are, and build the leaves on the tap nets. Where a buffer's place
# falls on a macro, legalization moves it to the nearest free row.
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clock_trunk_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net $inner_nets {
  $net setDoNotTouch 1
}
puts "clock_trunk: [expr {2 * $taps - 1}] buffers, $taps taps, [llength $sinks] sinks"
