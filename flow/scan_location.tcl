# ===========================================================================
# scan_location.tcl    chain order by location
# ===========================================================================

# The dma_clk registers fall in seven bands of equal count. Each chain runs
# east along the lower half of its band and back west along the upper half,
# so that both ends lie near the west edge where scan_in and scan_out are.

# One band: east along its lower half, west along its upper half
proc loop_order {items} {
  set by_y [lsort -integer -index 2 $items]
  set half [expr {[llength $by_y] / 2}]
  set lower [lsort -integer -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
  set upper [lsort -integer -decreasing -index 1 [lrange $by_y $half end]]
  return [lmap item [concat $lower $upper] {lindex $item 0}]
}

set chains(0) [loop_order $fabric_flops]
set by_y [lsort -integer -index 2 $dma_flops]
set count [llength $by_y]
for {set chain 1} {$chain <= $dma_chains} {incr chain} {
  set first [expr {($chain - 1) * $count / $dma_chains}]
  set last  [expr {$chain * $count / $dma_chains - 1}]
  set chains($chain) [loop_order [lrange $by_y $first $last]]
}

# A chain must not end on a synchronizer's first stage, whose output may be
# metastable at capture. Such a flop moves one place toward the chain's start.
proc first_stage {inst} {
  return [regexp {sync_meta} [$inst getName]]
}

for {set chain 0} {$chain <= $dma_chains} {incr chain} {
  set order $chains($chain)
  set last [expr {[llength $order] - 1}]
  set index $last
  while {$index > 0 && [first_stage [lindex $order $index]]} {
    incr index -1
  }
  if {$index != $last} {
    set keep [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $keep
  }
  set chains($chain) $order
}
