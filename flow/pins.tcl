# ===========================================================================
# pins.tcl    port placement by interface and edge
# ===========================================================================

# North and south pins alternate between M5 and M7, west pins between M4 and
# M6, so that pins one apart on one layer leave room for the wires that meet
# them. The east edge has none. Data buses run in bit order over the slice
# that stores their bits.

source $::env(LAYOUT_DIR)/util.tcl

set block    [ord::get_db_block]
set geometry $::floorplan_geometry

# Settings shared with the procedures below: per layer its track pitch and
# offset, and the pin's width across the edge
array set ::pin_setup [list \
  die_width   [dict get $geometry die_width] \
  die_height  [dict get $geometry die_height] \
  length      0.24 \
  M4          {0.048 0.012 0.024} \
  M5          {0.048 0.012 0.024} \
  M6          {0.064 0.016 0.032} \
  M7          {0.064 0.016 0.032}]

# Slots of one edge between two coordinates on the finer layer's tracks,
# less the reserved spans
proc edge_slots {from to reserved} {
  lassign $::pin_setup(M5) pitch offset
  set slots {}
  set first [expr {int(ceil(($from - $offset) / $pitch))}]
  set last  [expr {int(floor(($to - $offset) / $pitch))}]
  for {set index $first} {$index <= $last} {incr index} {
    set position [expr {$offset + $index * $pitch}]
    set free 1
    foreach span $reserved {
      if {$position >= [lindex $span 0] && $position <= [lindex $span 1]} {
        set free 0
      }
    }
    if {$free} {
      lappend slots $position
    }
  }
  return $slots
}

proc place_edge_pin {port edge position layer} {
  lassign $::pin_setup($layer) pitch offset width
  set position [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
  set length $::pin_setup(length)
  switch $edge {
    north {
      place_pin -pin_name $port -layer $layer -pin_size [list $width $length] \
        -location [list $position $::pin_setup(die_height)] -force_to_die_boundary
    }
    south {
      place_pin -pin_name $port -layer $layer -pin_size [list $width $length] \
        -location [list $position 0] -force_to_die_boundary
    }
    west {
      place_pin -pin_name $port -layer $layer -pin_size [list $length $width] \
        -location [list 0 $position] -force_to_die_boundary
    }
  }
}

# Spreads the ports evenly over one span of an edge, every other pin on the
# upper layer. Pins on one layer stand at least four slots apart.
proc place_span {ports edge from to {reserved {}}} {
  set layers [expr {$edge eq "west" ? {M4 M6} : {M5 M7}}]
  set slots [edge_slots $from $to $reserved]
  set count [llength $ports]
  if {[llength $slots] < 2 * $count} {
    error "pins: $count pins on the $edge edge need twice as many slots as the [llength $slots] between $from and $to"
  }
  set step [expr {double([llength $slots]) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    set position [lindex $slots [expr {int($index * $step + $step / 2.0)}]]
    place_edge_pin [lindex $ports $index] $edge $position [lindex $layers [expr {$index % 2}]]
  }
}

proc macro_x0 {inst} {
  return [dbu_to_um [[$inst getBBox] xMin]]
}

proc macro_x1 {inst} {
  return [dbu_to_um [[$inst getBBox] xMax]]
}

# Data bits of one slice with their byte strobes, strobe first in each byte
proc slice_order {data_buses strobe_bus slice} {
  set strobes [bus_ports $strobe_bus]
  foreach bus $data_buses {
    set bits($bus) [bus_ports $bus]
  }
  set order {}
  for {set byte [expr {16 * $slice}]} {$byte < 16 * ($slice + 1)} {incr byte} {
    lappend order [lindex $strobes $byte]
    for {set bit [expr {8 * $byte}]} {$bit < 8 * ($byte + 1)} {incr bit} {
      foreach bus $data_buses {
        lappend order [lindex $bits($bus) $bit]
      }
    }
  }
  return $order
}

proc ports_matching {pattern} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend ports [$bterm getName]
    }
  }
  return [lsort -dictionary $ports]
}

# ---------------------------------------------------------------------------
# Spans from the macro columns
# ---------------------------------------------------------------------------

set queue_ram [find_macro fakeram7_64x256 u_frontend/u_queue_ram]
set tag_ram   [find_macro fakeram7_64x256 u_xlate/u_tag_ram]
set data_ram  [find_macro fakeram7_64x256 u_xlate/u_data_ram]
for {set k 0} {$k < 4} {incr k} {
  set slice_x0($k) [macro_x0 [find_macro fakeram_256x128 u_issuer/u_rob_s0_b$k]]
}
for {set k 0} {$k < 3} {incr k} {
  set slice_x1($k) $slice_x0([expr {$k + 1}])
}
set slice_x1(3) [dict get $geometry core_x1]

# dma_clk and dma_rst_n take the middle of the south edge.
set middle [expr {$::pin_setup(die_width) / 2.0}]
set clock_span [list [expr {$middle - 0.4}] [expr {$middle + 0.4}]]

# ---------------------------------------------------------------------------
# North: scratchpad streams
# ---------------------------------------------------------------------------

for {set k 0} {$k < 4} {incr k} {
  place_span [slice_order {spw_data spr_rsp_data} spw_strb $k] north $slice_x0($k) $slice_x1($k)
}

set north_control [concat \
  spw_valid spw_ready [bus_ports spw_addr] \
  spr_req_valid spr_req_ready [bus_ports spr_req_addr] spr_rsp_valid]
place_span $north_control north [macro_x1 $data_ram] $slice_x0(0)

# ---------------------------------------------------------------------------
# South: AXI4, ATS and page requests
# ---------------------------------------------------------------------------

for {set k 0} {$k < 4} {incr k} {
  place_span [slice_order {axi_rdata axi_wdata} axi_wstrb $k] south \
    $slice_x0($k) $slice_x1($k) [list $clock_span]
}

place_edge_pin dma_clk   south [expr {$middle - 0.096}] M5
place_edge_pin dma_rst_n south [expr {$middle + 0.096}] M5

place_span [ports_matching prq_*] south [macro_x0 $queue_ram] [macro_x1 $queue_ram]
place_span [ports_matching ats_*] south [macro_x0 $tag_ram] [macro_x0 $data_ram]

set axi_control {}
foreach port [ports_matching axi_*] {
  if {![regexp {^axi_(rdata|wdata|wstrb)\[} $port]} {
    lappend axi_control $port
  }
}
place_span $axi_control south [macro_x0 $data_ram] $slice_x0(0) [list $clock_span]

# ---------------------------------------------------------------------------
# West: AHB-Lite, interrupt, fabric clock and reset, scan
# ---------------------------------------------------------------------------

# West pins stay below the strip that the B stepping gives away, at the same
# places in both outlines.
set strip [expr {$::env(FP_STRIP_B) * [dict get $geometry base_die_height]}]
set west_top [expr {[dict get $geometry base_die_height] - $strip - 2.0}]

set scan_ports {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set west_ports [concat $scan_ports scan_en test_mode \
  ahb_hsel [bus_ports ahb_haddr] [bus_ports ahb_htrans] ahb_hwrite [bus_ports ahb_hsize] \
  ahb_hready [bus_ports ahb_hwdata] fabric_clk fabric_rst_n \
  ahb_hreadyout ahb_hresp [bus_ports ahb_hrdata] irq]
place_span $west_ports west [dict get $geometry core_y0] $west_top

# ---------------------------------------------------------------------------
# Every port placed
# ---------------------------------------------------------------------------

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "pins: [llength $unplaced] ports without a place, such as [lindex $unplaced 0]"
}
